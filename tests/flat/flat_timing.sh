#!/bin/bash
# -----------------------------------------------------------------------------
# flat_timing.sh
# Flat timing across both levels, every mode and corner
# -----------------------------------------------------------------------------
set -uo pipefail

# Usage: flat_timing.sh [SLICE_SIGNOFF_DIR [TOP_SIGNOFF_DIR]]
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
export FLAT_SLICE=$(realpath -m "${1:-build/signoff/rob_slice}")
export FLAT_TOP=$(realpath -m "${2:-build/signoff/rob_top}")
export FLAT_PROJECT=${FLAT_PROJECT_OVERRIDE:-$root}
export FLAT_KIT_LIB=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
export FLAT_UNCLOCKED=$(realpath -m "${FLAT_UNCLOCKED:-tests/flat/unclocked.txt}")
build=${FLAT_BUILD:-build/flat}
mkdir -p "$build"

for file in "$FLAT_SLICE/layout/final.v" "$FLAT_TOP/layout/final.v"; do
  [ -f "$file" ] || { echo "FLAT FAIL: no netlist $file"; exit 1; }
done
[ -f "$FLAT_UNCLOCKED" ] || { echo "FLAT FAIL: no list of unclocked registers $FLAT_UNCLOCKED"; exit 1; }

# The top alone sees each slice as its Liberty view, as in its own sign-off.
# FLAT_REFERENCE_DIR takes the reference pins of an earlier run instead.
export FLAT_SLICE_VIEWS=$(realpath -m "${FLAT_SLICE_VIEWS:-build/flow/rob_slice/results/asap7/rob_slice/eco}")
references=${FLAT_REFERENCE_DIR:-}
if [ -z "$references" ]; then
  references=$build
  [ -d "$FLAT_SLICE_VIEWS" ] || { echo "FLAT FAIL: no slice views in $FLAT_SLICE_VIEWS"; exit 1; }
fi

# Two sta sessions for each mode and corner, the top alone and then flat,
# FLAT_THREADS threads in all
runs=(${FLAT_RUNS:-func:SS func:FF shift:SS shift:FF})
threads=${FLAT_THREADS:-4}
sessions=$(( ${#runs[@]} < threads ? ${#runs[@]} : threads ))
session_threads=$(( threads / sessions ))
running=0
for run in "${runs[@]}"; do
  mode=${run%:*}
  corner=${run#*:}
  if [ "$running" -ge "$sessions" ]; then
    wait -n
    running=$((running - 1))
  fi
  rm -f "$build/${mode}_$corner.log" "$build/${mode}_${corner}_top.log"
  [ -n "${FLAT_REFERENCE_DIR:-}" ] || rm -f "$build/${mode}_$corner.reference"
  (
    export FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_REFERENCE=$references/${mode}_$corner.reference
    if [ -z "${FLAT_REFERENCE_DIR:-}" ]; then
      timeout 900 sta -threads "$session_threads" -exit tests/flat/flat_reference.tcl \
        > "$build/${mode}_${corner}_top.log" 2>&1 || exit 1
    fi
    timeout 1800 sta -threads "$session_threads" -exit tests/flat/flat_timing.tcl > "$build/${mode}_$corner.log" 2>&1
  ) &
  running=$((running + 1))
done
wait

# Every run must finish without an error, with the top's reference pins,
# with every loaded driver annotated, with every register clocked unless
# listed, and with setup and hold met.
failed=0
for run in "${runs[@]}"; do
  mode=${run%:*}
  corner=${run#*:}
  log=$build/${mode}_$corner.log
  top_log=$build/${mode}_${corner}_top.log
  reference=$references/${mode}_$corner.reference
  if [ -z "${FLAT_REFERENCE_DIR:-}" ] && { [ ! -f "$top_log" ] || grep -qi "error" "$top_log"; }; then
    echo "FLAT FAIL: $mode $corner top alone logged an error, see $top_log"
    tail -n 5 "$top_log"
    failed=1
    continue
  fi
  if ! awk 'NF != 2 { bad = 1 } END { exit bad || NR == 0 }' "$reference" 2> /dev/null; then
    echo "FLAT FAIL: $mode $corner reference pins missing or unreadable in $reference"
    failed=1
    continue
  fi
  if [ ! -f "$log" ]; then
    echo "FLAT FAIL: $mode $corner flat session did not start, see $top_log"
    failed=1
    continue
  fi
  if grep -qi "error" "$log"; then
    echo "FLAT FAIL: $mode $corner logged an error, see $log"
    failed=1
  fi

  read -r unannotated partial floating <<< \
    "$(awk -v key="$mode $corner" '$1 == "FLAT" && $2 == "ANNOTATION" && $3 " " $4 == key { print $6, $8, $10 }' "$log")"
  if ! [[ "${unannotated:-}" =~ ^[0-9]+$ && "${partial:-}" =~ ^[0-9]+$ && "${floating:-}" =~ ^[0-9]+$ ]]; then
    echo "FLAT FAIL: $mode $corner annotation report missing or unreadable (unannotated drivers unknown), see $log"
    tail -n 5 "$log"
    failed=1
    continue
  fi
  applied=$(grep -c "^FLAT REFERENCE $mode $corner " "$log")
  if [ "$applied" -ne "$(wc -l < "$reference")" ]; then
    echo "FLAT FAIL: $mode $corner applied $applied of the top's reference pins in $reference, see $log"
    failed=1
    continue
  fi
  grep "^FLAT REFERENCE $mode $corner " "$log"

  loaded=$((unannotated - floating))
  echo "FLAT $mode $corner annotation: $unannotated unannotated drivers, $floating of them floating, $partial partly annotated"
  if [ "$loaded" -ne 0 ] || [ "$partial" -ne 0 ]; then
    echo "FLAT FAIL: $mode $corner has $loaded unannotated drivers with loads and $partial partly annotated, see $log"
    failed=1
    continue
  fi

  read -r registers unclocked listed <<< \
    "$(awk -v key="$mode $corner" '$1 == "FLAT" && $2 == "CLOCKS" && $3 " " $4 == key { print $6, $8, $10 }' "$log")"
  if ! [[ "${registers:-}" =~ ^[0-9]+$ && "${unclocked:-}" =~ ^[0-9]+$ && "${listed:-}" =~ ^[0-9]+$ ]]; then
    echo "FLAT FAIL: $mode $corner clocked register count missing or unreadable, see $log"
    tail -n 5 "$log"
    failed=1
    continue
  fi
  echo "FLAT $mode $corner clocks: $unclocked of $registers registers unclocked, $listed of them listed"
  if [ "$unclocked" -ne "$listed" ]; then
    echo "FLAT FAIL: $mode $corner has $((unclocked - listed)) registers without a clock, see $log"
    failed=1
    continue
  fi

  line=$(grep "^FLAT $mode $corner setup " "$log")
  if [ -z "$line" ]; then
    echo "FLAT FAIL: $mode $corner did not finish, see $log"
    tail -n 5 "$log"
    failed=1
    continue
  fi
  echo "$line"
  read -r setup hold <<< "$(echo "$line" | awk '{print $5, $8}')"
  if awk -v s="$setup" -v h="$hold" 'BEGIN { exit !(s < 0 || h < 0) }'; then
    echo "FLAT FAIL: $mode $corner has negative slack"
    failed=1
  fi
done
[ "$failed" -eq 0 ] && echo "FLAT PASS"
exit "$failed"
