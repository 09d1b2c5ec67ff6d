#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# top_units.sh
# Builds and runs the top-level unit benches
# -----------------------------------------------------------------------------
#
# Usage: tests/unit/top_units.sh [bench ...]
# SLICE_FILES names the slice sources for the system bench (default: the slice
# RTL in rtl/ with its SRAM models).

set -euo pipefail
cd "$(dirname "$0")/../.."

BUILD_DIR=${BUILD_DIR:-build/unit_top}
THREADS=${THREADS:-4}
mkdir -p "$BUILD_DIR"

TOP_FILES=(
  rtl/rob_pkg.sv
  tests/unit/ICGx1_ASAP7_75t_L.sv
  rtl/flop_fifo.sv
  rtl/reset_pipeline.sv
  rtl/gtpu_parser.sv
  rtl/skid_buffer.sv
  rtl/steer.sv
  rtl/slice_feeder.sv
  rtl/release_output.sv
  rtl/release_merge.sv
  rtl/top_regs.sv
  rtl/tick_prescaler.sv
  rtl/axil_slave.sv
  rtl/reg_bridge.sv
  rtl/rob_top.sv
)

if [[ -z "${SLICE_FILES:-}" ]]; then
  SLICE_FILES=$(ls rtl/*.sv rtl/macros/*.sv | grep -v -x -F -f <(printf '%s\n' "${TOP_FILES[@]}") | tr '\n' ' ')
fi

BENCHES=("$@")
if [[ ${#BENCHES[@]} -eq 0 ]]; then
  BENCHES=(top_parser_tb top_steer_tb top_merge_tb top_system_tb)
fi

failed=0
for bench in "${BENCHES[@]}"; do
  extra=()
  if [[ $bench == top_system_tb ]]; then
    read -r -a extra <<< "$SLICE_FILES"
  fi

  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --threads 1 \
    -j "$THREADS" --top-module "$bench" --Mdir "$BUILD_DIR/$bench" \
    "${TOP_FILES[@]}" "${extra[@]}" "tests/unit/$bench.sv" > "$BUILD_DIR/$bench.build.log" 2>&1 \
    || { echo "$bench: build failed, see $BUILD_DIR/$bench.build.log"; failed=1; continue; }

  "$BUILD_DIR/$bench/V$bench" +verilator+quiet > "$BUILD_DIR/$bench.log" 2>&1 || true
  if grep -q -x "BENCH PASS" "$BUILD_DIR/$bench.log" && ! grep -q "BENCH FAIL" "$BUILD_DIR/$bench.log"; then
    echo "$bench: pass"
  else
    echo "$bench: FAIL, see $BUILD_DIR/$bench.log"
    failed=1
  fi
done

exit $failed
