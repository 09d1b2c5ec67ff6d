#!/bin/bash
# -----------------------------------------------------------------------------
# loop_slack_selftest.sh
# Loop slack must fail without its pins or margin
# -----------------------------------------------------------------------------
set -uo pipefail

# Usage: loop_slack_selftest.sh [SLICE_SIGNOFF_DIR]
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
slice=$(realpath -m "${1:-build/signoff/rob_slice}")
scratch=${LOOP_BUILD:-build/loop_selftest}
rm -rf "$scratch"
mkdir -p "$scratch/renamed/layout" "$scratch/renamed/parasitics"

run_loop() {
  LOOP_SIGNOFF=$1 LOOP_MARGIN_PS=$2 timeout 1800 sta -no_splash -threads 2 -exit scripts/loop_slack.tcl > "$3" 2>&1
}

# -----------------------------------------------------------------------------
# Netlist without u_window_update
# -----------------------------------------------------------------------------

[ -f "$slice/layout/final.v" ] || { echo "SELFTEST ERROR: no netlist in $slice"; exit 1; }
sed 's#u_window_update/#u_window_logic/#g' "$slice/layout/final.v" > "$scratch/renamed/layout/final.v"
grep -q 'u_window_update' "$scratch/renamed/layout/final.v" && { echo "SELFTEST ERROR: rename left u_window_update"; exit 1; }
ln -s "$slice/parasitics/SS.spef" "$scratch/renamed/parasitics/SS.spef"
[ -d "$slice/liberty" ] && ln -s "$slice/liberty" "$scratch/renamed/liberty"

run_loop "$(realpath "$scratch/renamed")" 60 "$scratch/renamed.log"
renamed_status=$?

# -----------------------------------------------------------------------------
# Margin above the period
# -----------------------------------------------------------------------------

run_loop "$slice" 1111 "$scratch/margin.log"
margin_status=$?

# -----------------------------------------------------------------------------
# Verdicts
# -----------------------------------------------------------------------------

failed=0
if [ "$renamed_status" -eq 1 ] && grep -q "LOOP ERROR: no parts start pins" "$scratch/renamed.log"; then
  echo "SELFTEST PASS: loop slack failed on a netlist without u_window_update"
else
  echo "SELFTEST FAIL: netlist without u_window_update gave status $renamed_status"
  tail -n 5 "$scratch/renamed.log"
  failed=1
fi

if [ "$margin_status" -eq 2 ] && grep -q "^LOOP SLACK .* margin 1111 ps, short by" "$scratch/margin.log"; then
  echo "SELFTEST PASS: loop slack failed against a 1111 ps margin"
else
  echo "SELFTEST FAIL: a 1111 ps margin gave status $margin_status"
  tail -n 5 "$scratch/margin.log"
  failed=1
fi
exit "$failed"
