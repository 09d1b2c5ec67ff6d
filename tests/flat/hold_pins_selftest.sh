#!/bin/bash
# -----------------------------------------------------------------------------
# hold_pins_selftest.sh
# scripts/flat_hold_pins.py must choose the right pins and fail on bad logs
# -----------------------------------------------------------------------------
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
scratch=${HOLD_PINS_SELFTEST_BUILD:-build/hold_pins_selftest}
rm -rf "$scratch"
mkdir -p "$scratch"
failed=0

# A log as flat_timing.tcl writes it: near lines, their counts, final slack
write_log() {
  cat > "$1" <<'LOG'
FLAT func FF setup 246.8 ps hold -1.0 ps tns 0.0 ps
FLAT NEAR func FF hold -1.02 g_feeder[6].u_feeder/rls_data_q[8]$_DFF_P_/D
FLAT NEAR func FF hold 4.50 u_slice3/u_window_update/newest[64]$_DFF_P_/SI
FLAT NEAR func FF hold 5.50 u_merge/g_landing[7].u_buffer/g_entry[2].entry_data[38]$_DFFE_PP_/D
FLAT NEAR func FF hold count 3 under 6 ps
FLAT NEAR func FF setup count 0 under 60 ps
LOG
}
echo 'g_feeder[6].u_feeder/rls_data_q[109]$_DFF_P_/D  # earlier' > "$scratch/keep.txt"

expect() {
  local want=$1 name=$2
  shift 2
  python3 scripts/flat_hold_pins.py --label selftest "$@" > "$scratch/$name.out" 2> "$scratch/$name.err"
  local got=$?
  if { [ "$want" = pass ] && [ "$got" -ne 0 ]; } || { [ "$want" = fail ] && [ "$got" -eq 0 ]; }; then
    echo "HOLD PINS SELFTEST FAIL: $name should $want"
    cat "$scratch/$name.err"
    failed=1
  else
    local verb=passes
    [ "$want" = fail ] && verb=fails
    echo "HOLD PINS SELFTEST: $name $verb: $(tail -n 1 "$scratch/$name.err")"
  fi
}

# Good log: the top's pin under 5 ps and the kept pin, not the slice's pin
# nor the one at 5.5 ps
write_log "$scratch/good.log"
expect pass good --keep "$scratch/keep.txt" "$scratch/good.log"
pins=$(grep -v '^#' "$scratch/good.out" | awk '{print $1}' | sort | tr '\n' ' ')
want='g_feeder[6].u_feeder/rls_data_q[109]$_DFF_P_/D g_feeder[6].u_feeder/rls_data_q[8]$_DFF_P_/D '
if [ "$pins" != "$want" ]; then
  echo "HOLD PINS SELFTEST FAIL: good log chose '$pins'"
  failed=1
fi

# A listed endpoint dropped: the count no longer matches
write_log "$scratch/count.log"
sed -i '/rls_data_q\[8\]/d' "$scratch/count.log"
expect fail count "$scratch/count.log"

# The run did not finish
write_log "$scratch/unfinished.log"
sed -i '/setup 246.8/d' "$scratch/unfinished.log"
expect fail unfinished "$scratch/unfinished.log"

# A chosen pin short of setup at another corner
write_log "$scratch/setup.log"
cat >> "$scratch/setup.log" <<'LOG'
FLAT func SS setup 1.1 ps hold 8.4 ps tns 0.0 ps
FLAT NEAR func SS hold count 0 under 6 ps
FLAT NEAR func SS setup 12.00 g_feeder[6].u_feeder/rls_data_q[8]$_DFF_P_/D
FLAT NEAR func SS setup count 1 under 60 ps
LOG
expect fail setup "$scratch/setup.log"

# A hold list shorter than the margin
write_log "$scratch/limit.log"
sed -i 's/hold count 3 under 6 ps/hold count 3 under 4 ps/' "$scratch/limit.log"
expect fail limit "$scratch/limit.log"

# An unreadable near line
write_log "$scratch/garbled.log"
echo 'FLAT NEAR func FF hold about-two g_feeder[0].u_feeder/x/D' >> "$scratch/garbled.log"
expect fail garbled "$scratch/garbled.log"

# No log at all
expect fail missing "$scratch/none.log"

[ "$failed" -eq 0 ] && echo "HOLD PINS SELFTEST PASS"
exit "$failed"
