#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# signoff_all.sh
# Both levels and both revisions to GDS, sign-off and checks
# -----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
logs=build/signoff_all
mkdir -p "$logs"
source scripts/steps.sh

slide_top=(-D revision=_slide -D design_file=design_slide.json -D top_variant=slide -D slice_variant=slide)

# Each sign-off runs with the release bars (--release): every check of a plain
# run, nothing open, and the main figures within their bounds of
# runs/signoff.csv. A full run from a clean checkout takes longer than eight
# hours at eight threads; its layout stages are kept in build/ by their keys,
# so a second 'make signoff' resumes after the last finished stage.

# Base slice to GDS and its views, its repair on the routed layout, then the
# repaired slice's sign-off and loop slack
step slice_layout   make --no-print-directory slice-gds slice-abstract FLOW_CORES="$threads"
step slice_eco      make --no-print-directory slice-eco slice-eco-abstract FLOW_CORES="$threads"
step slice_signoff  signoff run signoff/rob_slice.toml --release -j "$threads"
step slice_targets  make --no-print-directory slice-check CHECK_STAGE=6_final
step loop_slack     make --no-print-directory loop-slack

# Top to GDS on the slice's views, its repair on the routed layout, then its
# sign-off
step top_layout     make --no-print-directory top-gds FLOW_CORES="$threads"
step top_eco        make --no-print-directory top-eco FLOW_CORES="$threads"
step top_ports      make --no-print-directory top-ports FLOW_CORES="$threads"
step top_signoff    signoff run signoff/rob_top.toml --release -j "$threads"
step top_targets    make --no-print-directory top-check CHECK_STAGE=6_final

# Slide revision: the ECO on the routed slice of record, its sign-off, and
# the top with the slide slice's views and layout
step slide_slice    make --no-print-directory slice-slide slice-slide-abstract FLOW_CORES="$threads"
step slide_signoff  signoff run signoff/rob_slice_slide.toml --release -j "$threads"
step slide_loop     make --no-print-directory loop-slack LOOP_SIGNOFF=build/signoff/rob_slice_slide LOOP_MARGIN_PS=0
step slide_top      make --no-print-directory top-slide FLOW_CORES="$threads"
step slide_top_signoff signoff run signoff/rob_top.toml "${slide_top[@]}" --release -j "$threads"

# The project's own checks across the levels, for each revision
step flat_timing    make --no-print-directory flat-timing
step flat_selftest  make --no-print-directory flat-timing-selftest
step hold_pins_selftest make --no-print-directory flat-hold-pins-selftest
step flat_slide     env FLAT_BUILD=build/flat_slide FLAT_SLICE_VIEWS=build/flow/rob_slice/results/asap7/rob_slice/slide \
                      bash tests/flat/flat_timing.sh build/signoff/rob_slice_slide build/signoff/rob_top_slide
step scan_shift     python3 tests/scan/scan_shift.py --top-variant ports
step scan_slide     python3 tests/scan/scan_shift.py --levels rob_slice --slice-variant slide --build build/scan_slide
step scan_selftest  make --no-print-directory scan-shift-selftest
step xcheck         make --no-print-directory xcheck xcheck-selftest
step levels         python3 scripts/check_levels.py build/signoff/rob_slice build/signoff/rob_top
step levels_slide   python3 scripts/check_levels.py build/signoff/rob_slice_slide build/signoff/rob_top_slide

# Hand-off views and report excerpts of both revisions
step handoff        make --no-print-directory handoff HANDOFF_THREADS="$threads"
step excerpts       make --no-print-directory report-excerpts EXCERPTS_FROM="build/signoff/rob_slice \
                      build/signoff/rob_top build/signoff/rob_slice_slide build/signoff/rob_top_slide"

summary signoff
