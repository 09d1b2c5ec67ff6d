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

# Each sign-off runs with the release bars (--release): every check of a plain
# run, nothing open, and the main figures within their bounds of
# runs/signoff.csv. Layout stages are kept in build/ by their keys, so a
# second 'make signoff' resumes after the last finished stage.
#
# Steps that don't depend on each other run side by side in lanes
# (scripts/steps.sh). Every layout stage keeps THREADS, so that its results
# don't depend on what runs beside it. The top's layout, the longest chain,
# has THREADS to itself; a sign-off run beside it gets the remaining cores
# (SIDE_THREADS), which changes its time and none of its figures. The slide
# ECO's detailed route keeps THREADS too, so while it runs the machine
# carries THREADS twice.
side_threads=${SIDE_THREADS:-$(($(nproc) - threads))}
[ "$side_threads" -ge 1 ] || side_threads=1

# -----------------------------------------------------------------------------
# 1. Base slice to GDS
# -----------------------------------------------------------------------------

step slice_layout   make --no-print-directory slice-gds FLOW_CORES="$threads"

# -----------------------------------------------------------------------------
# 2. The top to its routed database on the routed slice's views, whose LEF is
#    the repaired slice's, beside the slice's repair and its views and then
#    the slide revision's ECO on the repaired slice. Both lanes keep THREADS,
#    so the machine carries THREADS twice. The slide's detailed routing runs
#    here, beside the top's (17 GB at most in t26), and not beside the top's
#    routed repair, whose router passed 27 GB in t26e and was killed for
#    memory beside the slide's (17 GB) on a machine of 47 GB.
# -----------------------------------------------------------------------------

slice_repair() {
  step slice_eco      make --no-print-directory slice-eco slice-eco-abstract FLOW_CORES="$threads"
  step slide_slice    make --no-print-directory slice-slide slice-slide-abstract FLOW_CORES="$threads"
}

lane top_route step top_route make --no-print-directory top-final FLOW_CORES="$threads"
lane slice_repair slice_repair
collect top_route slice_repair

# -----------------------------------------------------------------------------
# 3. The top's GDS and its repairs on the repaired slice's views, beside the
#    sign-off of both slices and the proofs of the bench's equivalent
#    mutants (one thread, about an hour)
# -----------------------------------------------------------------------------

top_layout() {
  step top_layout     make --no-print-directory top-gds FLOW_CORES="$threads"
  step top_eco        make --no-print-directory top-eco FLOW_CORES="$threads"
  step top_ports      make --no-print-directory top-ports FLOW_CORES="$threads"
}

slice_lane() {
  step slice_signoff  signoff run signoff/rob_slice.toml --release -j "$side_threads"
  step slice_targets  make --no-print-directory slice-check CHECK_STAGE=6_final
  step loop_slack     make --no-print-directory loop-slack
  step slide_signoff  signoff run signoff/rob_slice_slide.toml --release -j "$side_threads"
  step slide_loop     make --no-print-directory loop-slack LOOP_SIGNOFF=build/signoff/rob_slice_slide LOOP_MARGIN_PS=0
  step scan_slide     python3 tests/scan/scan_shift.py --levels rob_slice --slice-variant slide --build build/scan_slide
  step mutant_proofs  make --no-print-directory mutant-proofs
}

lane top_layout top_layout
lane slice_lane slice_lane
collect top_layout slice_lane

# -----------------------------------------------------------------------------
# 4. The top's sign-off in both revisions, side by side
# -----------------------------------------------------------------------------

slide_top=(-D revision=_slide -D design_file=design_slide.json -D top_variant=slide -D slice_variant=slide)

top_base() {
  step top_signoff    signoff run signoff/rob_top.toml --release -j "$threads"
  step top_targets    make --no-print-directory top-check CHECK_STAGE=6_final
}

top_slide() {
  step slide_top      make --no-print-directory top-slide FLOW_CORES="$threads"
  step slide_top_signoff signoff run signoff/rob_top.toml "${slide_top[@]}" --release -j "$side_threads"
}

lane top_base top_base
lane top_slide top_slide
collect top_base top_slide

# -----------------------------------------------------------------------------
# 5. The project's own checks across the levels, and the hand-off views of
#    each revision, side by side
# -----------------------------------------------------------------------------

flat_checks() {
  step flat_timing    make --no-print-directory flat-timing
  step flat_slide     env FLAT_BUILD=build/flat_slide FLAT_SLICE_VIEWS=build/flow/rob_slice/results/asap7/rob_slice/slide \
                        bash tests/flat/flat_timing.sh build/signoff/rob_slice_slide build/signoff/rob_top_slide
  step flat_selftest  make --no-print-directory flat-timing-selftest
  step hold_pins_selftest make --no-print-directory flat-hold-pins-selftest
}

other_checks() {
  step scan_shift     python3 tests/scan/scan_shift.py --top-variant ports
  step scan_selftest  make --no-print-directory scan-shift-selftest
  step xcheck         make --no-print-directory xcheck xcheck-selftest
  step levels         python3 scripts/check_levels.py build/signoff/rob_slice build/signoff/rob_top
  step levels_slide   python3 scripts/check_levels.py build/signoff/rob_slice_slide build/signoff/rob_top_slide
  step vt_share       make --no-print-directory vt-share
  step manifest       make --no-print-directory layout-manifest
}

handoff_threads=$((threads / 2))
lane handoff_base   step handoff_base  make --no-print-directory handoff-base HANDOFF_THREADS="$handoff_threads"
lane handoff_slide  step handoff_slide make --no-print-directory handoff-slide HANDOFF_THREADS="$handoff_threads"
lane flat_checks flat_checks
lane other_checks other_checks
collect flat_checks other_checks handoff_base handoff_slide

step excerpts       make --no-print-directory report-excerpts EXCERPTS_FROM="build/signoff/rob_slice \
                      build/signoff/rob_top build/signoff/rob_slice_slide build/signoff/rob_top_slide"

summary signoff
