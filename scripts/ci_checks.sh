#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# ci_checks.sh
# Checks run on every landing
# -----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci
mkdir -p "$logs"
source scripts/steps.sh

# -----------------------------------------------------------------------------
# Cores
# -----------------------------------------------------------------------------

# The top's mutants take THREADS. Global placement of the slice keeps about
# three cores busy, so the flow gets four, and the slice's checks the rest.
threads=${THREADS:-8}
flow_threads=4
check_threads=$(($(nproc) - threads - flow_threads))
[ "$check_threads" -ge 2 ] || check_threads=2

# -----------------------------------------------------------------------------
# Function
# -----------------------------------------------------------------------------

lane top_function step top_function signoff run signoff/rob_top.toml --only lock,design,bench,coverage,mutants \
  -j "$threads" --out build/signoff/ci_top_function

# Slice function, then the trace match and the four-state reset simulation
# (design review R8), each with its self-test, the top bench at both ends
# of the ingress depth range (design review R3) and its long workload runs,
# and the slide revision's bench, coverage and mutants on its patched sources
slice_checks() {
  step slice_function  signoff run signoff/rob_slice.toml --only lock,design,bench,coverage,mutants \
    -j "$check_threads" --out build/signoff/ci_slice_function
  step trace_match     make --no-print-directory trace-match
  step trace_selftest  make --no-print-directory trace-match-selftest
  step xcheck          make --no-print-directory xcheck
  step xcheck_selftest make --no-print-directory xcheck-selftest
  step hold_pins_selftest make --no-print-directory flat-hold-pins-selftest
  step bench_depth     make --no-print-directory bench-depth THREADS="$check_threads"
  step throughput_long make --no-print-directory throughput-long THREADS="$check_threads"
  step throughput_selftest make --no-print-directory throughput-long-selftest
  step vt_share_selftest make --no-print-directory vt-share-selftest
  step manifest_selftest make --no-print-directory layout-manifest-selftest
  step slide_source    make --no-print-directory slide-source
  step slide_function  signoff run signoff/rob_slice_slide.toml --only lock,design,bench,coverage,mutants \
    -j "$check_threads" --out build/signoff/ci_slide_function
}
lane slice_checks slice_checks

# -----------------------------------------------------------------------------
# Flow
# -----------------------------------------------------------------------------

# Both levels' make targets update the slice's stage keys, so the flow's make
# calls run one after another, with only the sign-off runs beside them.
slice_placed=build/flow/rob_slice/results/asap7/rob_slice/base/3_3_place_gp.odb
top_netlist=build/flow/rob_top/results/asap7/rob_top/base/1_2_yosys.v

flow_checks() {
  step slice_gpl       make --no-print-directory ci-slice-gpl FLOW_CORES="$flow_threads"
  lane slice_early step slice_early signoff run signoff/rob_slice.toml --early "$slice_placed" \
    -j "$flow_threads" --out build/signoff/ci_slice_early

  # Placed slice and its views, then the top's netlist on them
  step slice_views     make --no-print-directory slice-abstract SLICE_ABSTRACT_STAGE=3_place FLOW_CORES="$flow_threads"
  step top_synth       make --no-print-directory top-synth SLICE_ABSTRACT_STAGE=3_place TOP_SLICE_VIEWS=base FLOW_CORES="$flow_threads"

  # Floorplan and scan targets of the placed slice, and the top's constraints
  lane top_early step top_early signoff run signoff/rob_top.toml --early "$top_netlist" \
    -j "$flow_threads" --out build/signoff/ci_top_early
  step slice_targets   make --no-print-directory slice-check FLOW_CORES="$flow_threads"
  collect slice_early top_early
}
lane flow_checks flow_checks

collect flow_checks top_function slice_checks
summary ci
