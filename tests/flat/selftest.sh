#!/bin/bash
# -----------------------------------------------------------------------------
# selftest.sh
# Flat timing must fail on a missed clock, net, reference pin or Liberty
# -----------------------------------------------------------------------------
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
slice=$(realpath -m "${1:-build/signoff/rob_slice}")
top=$(realpath -m "${2:-build/signoff/rob_top}")
scratch=${FLAT_SELFTEST_BUILD:-build/flat_selftest}
rm -rf "$scratch"
mkdir -p "$scratch/period/project" "$scratch/spef/slice/parasitics" "$scratch/reference/pins" \
  "$scratch/missing/top" "$scratch/missing/pins" "$scratch/kit/top"

# -----------------------------------------------------------------------------
# Period cut to 700 ps
# -----------------------------------------------------------------------------

# No register-to-register path of the engine meets 700 ps.
cp -r constraints "$scratch/period/project/"
sdc=$scratch/period/project/constraints/rob_top_func.sdc
sed -i "s/-name core_clk -period 1111/-name core_clk -period 700/" "$sdc"
grep -q -- "-name core_clk -period 700" "$sdc" || { echo "SELFTEST ERROR: period not found"; exit 1; }

# -----------------------------------------------------------------------------
# One slice net withheld
# -----------------------------------------------------------------------------

[ -f "$slice/parasitics/SS.spef" ] || { echo "SELFTEST ERROR: no slice SPEF in $slice"; exit 1; }
ln -s "$slice/layout" "$scratch/spef/slice/layout"

# The first net with a driver, a load and no slice port is dropped, which
# leaves exactly one loaded driver without parasitics in each of the 8
# copies.
awk -v withheld="$scratch/spef/withheld.txt" '
  /^\*[0-9]+ / && !nets { names[$1] = $2 }
  /^\*D_NET / { nets = 1; block = $0 ORS; name = $2; port = 0; driver = 0; load = 0; next }
  block != "" {
    block = block $0 ORS
    if ($1 == "*P") port = 1
    if ($1 == "*I" && $3 == "O") driver = 1
    if ($1 == "*I" && $3 == "I") load = 1
    if ($1 == "*END") {
      if (!done && !port && driver && load) { done = 1; print (name in names ? names[name] : name) > withheld }
      else printf "%s", block
      block = ""
    }
    next
  }
  { print }
' "$slice/parasitics/SS.spef" > "$scratch/spef/slice/parasitics/SS.spef"
[ -s "$scratch/spef/withheld.txt" ] || { echo "SELFTEST ERROR: no net withheld"; exit 1; }

# -----------------------------------------------------------------------------
# Reference pin missing from the netlist
# -----------------------------------------------------------------------------

# This run stops at the reference pins, before any parasitics are read, so
# it goes first and alone.
missing=u_absent/stage_reg/CLK
printf 'core_clk %s\naxil_clk %s\n' "$missing" "$missing" > "$scratch/reference/pins/func_SS.reference"
FLAT_REFERENCE_DIR=$(realpath "$scratch/reference/pins") FLAT_BUILD=$scratch/reference FLAT_RUNS="func:SS" \
  FLAT_THREADS=1 bash tests/flat/flat_timing.sh "$slice" "$top" > "$scratch/reference/run.log" 2>&1
reference_status=$?

# -----------------------------------------------------------------------------
# Sequential Liberty missing, or the kit's own
# -----------------------------------------------------------------------------

# A top folder without its liberty copy stops the flat session before the
# netlists, so the reference pins are given and that run is short. With
# the kit's copy, whose clock gates pass no rising edge while scan enable
# is high, shift mode leaves most registers unclocked.
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
ls "$kit"/asap7sc7p5t_SEQ_*_nldm_*.lib > /dev/null || { echo "SELFTEST ERROR: no sequential Liberty in $kit"; exit 1; }
for variant in missing kit; do
  ln -s "$top/layout" "$scratch/$variant/top/layout"
  ln -s "$top/parasitics" "$scratch/$variant/top/parasitics"
done
mkdir -p "$scratch/kit/top/liberty$kit"
ln -s "$kit"/asap7sc7p5t_SEQ_*_nldm_*.lib "$scratch/kit/top/liberty$kit/"

printf 'core_clk %s\naxil_clk %s\n' "$missing" "$missing" > "$scratch/missing/pins/func_SS.reference"
FLAT_REFERENCE_DIR=$(realpath "$scratch/missing/pins") FLAT_BUILD=$scratch/missing FLAT_RUNS="func:SS" \
  FLAT_THREADS=1 bash tests/flat/flat_timing.sh "$slice" "$scratch/missing/top" > "$scratch/missing/run.log" 2>&1
missing_status=$?

# -----------------------------------------------------------------------------
# Period and net runs, two threads each
# -----------------------------------------------------------------------------

FLAT_PROJECT_OVERRIDE=$(realpath "$scratch/period/project") FLAT_BUILD=$scratch/period FLAT_RUNS="func:SS" \
  FLAT_THREADS=2 bash tests/flat/flat_timing.sh "$slice" "$top" > "$scratch/period/run.log" 2>&1 &
period_pid=$!
FLAT_BUILD=$scratch/spef FLAT_RUNS="func:SS" \
  FLAT_THREADS=2 bash tests/flat/flat_timing.sh "$scratch/spef/slice" "$top" > "$scratch/spef/run.log" 2>&1 &
spef_pid=$!
wait "$period_pid"
period_status=$?
wait "$spef_pid"
spef_status=$?

# Then the kit's Liberty in shift mode, alone
FLAT_BUILD=$scratch/kit FLAT_RUNS="shift:SS" \
  FLAT_THREADS=4 bash tests/flat/flat_timing.sh "$slice" "$scratch/kit/top" > "$scratch/kit/run.log" 2>&1
kit_status=$?

failed=0
if [ "$period_status" -eq 0 ]; then
  echo "SELFTEST FAIL: flat timing passed at a 700 ps period"
  failed=1
elif awk '$1 == "FLAT" && $2 == "func" && $3 == "SS" && $4 == "setup" { found = 1; bad = ($5 < 0) }
           END { exit !(found && bad) }' "$scratch/period/run.log" \
     && grep -q "FLAT FAIL: func SS has negative slack" "$scratch/period/run.log"; then
  echo "SELFTEST PASS: flat timing failed on setup at a 700 ps period"
else
  echo "SELFTEST FAIL: flat timing failed at 700 ps for another reason"
  tail -n 5 "$scratch/period/run.log"
  failed=1
fi

net=$(cat "$scratch/spef/withheld.txt")
if [ "$spef_status" -eq 0 ]; then
  echo "SELFTEST FAIL: flat timing passed with slice net $net withheld"
  failed=1
elif grep -q "FLAT FAIL: func SS has 8 unannotated drivers with loads" "$scratch/spef/run.log"; then
  echo "SELFTEST PASS: flat timing failed with slice net $net withheld (8 unannotated drivers)"
else
  echo "SELFTEST FAIL: flat timing failed with slice net $net withheld, but not on its 8 drivers"
  tail -n 5 "$scratch/spef/run.log"
  failed=1
fi

if [ "$reference_status" -eq 0 ]; then
  echo "SELFTEST FAIL: flat timing passed with reference pin $missing"
  failed=1
elif grep -q "FLAT FAIL: func SS logged an error" "$scratch/reference/run.log" \
     && grep -q "reference pin $missing of core_clk is not in the flat netlist" "$scratch/reference/func_SS.log" \
     && ! grep -q "^FLAT func SS setup " "$scratch/reference/run.log"; then
  echo "SELFTEST PASS: flat timing failed with reference pin $missing"
else
  echo "SELFTEST FAIL: flat timing failed with reference pin $missing, but not on that pin"
  tail -n 5 "$scratch/reference/run.log"
  failed=1
fi

if [ "$missing_status" -eq 0 ]; then
  echo "SELFTEST FAIL: flat timing passed without the top's sequential Liberty"
  failed=1
elif grep -q "FLAT FAIL: func SS logged an error" "$scratch/missing/run.log" \
     && grep -q "expected one sequential Liberty for LVT SS in .*, found 0" "$scratch/missing/func_SS.log"; then
  echo "SELFTEST PASS: flat timing failed without the top's sequential Liberty"
else
  echo "SELFTEST FAIL: flat timing failed without the top's sequential Liberty, but not on it"
  tail -n 5 "$scratch/missing/run.log"
  failed=1
fi

unclocked=$(sed -n 's/^FLAT FAIL: shift SS has \([0-9]*\) registers without a clock.*/\1/p' "$scratch/kit/run.log")
if [ "$kit_status" -eq 0 ]; then
  echo "SELFTEST FAIL: flat timing passed in shift mode with the kit's sequential Liberty"
  failed=1
elif [ -n "$unclocked" ] && [ "$unclocked" -gt 0 ]; then
  echo "SELFTEST PASS: flat timing failed in shift mode with the kit's sequential Liberty ($unclocked registers without a clock)"
else
  echo "SELFTEST FAIL: flat timing failed in shift mode with the kit's sequential Liberty, but not on unclocked registers"
  tail -n 5 "$scratch/kit/run.log"
  failed=1
fi
exit "$failed"
