#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# signoff_all.sh
# Both levels to GDS, sign-off and the project's checks
# -----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
logs=build/signoff_all
mkdir -p "$logs"
source scripts/steps.sh

# Slice to GDS and its views, its repair on the routed layout, then the
# repaired slice's sign-off and loop slack
step slice_layout   make --no-print-directory slice-gds slice-abstract FLOW_CORES="$threads"
step slice_eco      make --no-print-directory slice-eco slice-eco-abstract FLOW_CORES="$threads"
step slice_signoff  signoff run signoff/rob_slice.toml -j "$threads"
step slice_targets  make --no-print-directory slice-check CHECK_STAGE=6_final
step loop_slack     make --no-print-directory loop-slack

# Top to GDS on the slice's views, then its sign-off
step top_layout     make --no-print-directory top-gds FLOW_CORES="$threads"
step top_signoff    signoff run signoff/rob_top.toml -j "$threads"
step top_targets    make --no-print-directory top-check CHECK_STAGE=6_final

# The project's own checks across the levels
step flat_timing    make --no-print-directory flat-timing
step flat_selftest  make --no-print-directory flat-timing-selftest
step scan_shift     make --no-print-directory scan-shift
step scan_selftest  make --no-print-directory scan-shift-selftest
step xcheck         make --no-print-directory xcheck xcheck-selftest
step levels         python3 scripts/check_levels.py build/signoff/rob_slice build/signoff/rob_top

summary signoff
