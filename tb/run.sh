#!/bin/sh
# -----------------------------------------------------------------------------
# run.sh
# Standalone Verilator build and runs of the testbench
# -----------------------------------------------------------------------------

set -eu
cd "$(dirname "$0")/.."

build=${BUILD:-build/bench}
rtl=${RTL:-rtl}
period_ns=1.111
jobs=${JOBS:-8}
extra=${PLUSARGS:-}

# runs, one plusargs set to a line; arguments pick some by test name
# The top's sign-off list holds twelve runs at most and ends at the sweep, so
# the one-slice streams after it are judged in the slice's sign-off list.
runs='+test=workload
+test=windows
+test=fragments
+test=slots
+test=timeouts
+test=registers
+test=parser
+test=resets
+test=storm +seed=2
+test=latency
+test=stalls +seed=3
+test=sweep +seed=5
+test=pair_stream
+test=pair_timeout
+test=pair_bank
+test=pair_bank +bank=1
+test=rearm
+test=expiry_wait
+test=expiry_wait +windows=2
+test=rearm_clear'

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------

mkdir -p "$build"
# the kit clock gate has no model among the sources; the unit benches' one stands in
sources="$rtl/rob_pkg.sv $(ls "$rtl"/*.sv | grep -v '/rob_pkg.sv$') $(ls "$rtl"/macros/*.sv) tests/unit/ICGx1_ASAP7_75t_L.sv"
bench="model/rob_model_pkg.sv tb/rob_bench_pkg.sv tb/rob_bench_if.sv tb/rob_tests_pkg.sv tb/rob_tb.sv"

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module rob_tb --Mdir "$build/obj" -j "$jobs" --build-jobs "$jobs" \
  $sources $bench > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

status=0
while IFS= read -r plusargs; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  case " $* " in
    "  ") ;;
    *" $(echo "$name" | sed 's/^test=//; s/,.*//') "*) ;;
    *) continue ;;
  esac
  log="$build/$(echo "$name" | tr '=,' '__').log"
  start=$(date +%s.%N)
  "$build/obj/Vrob_tb" $plusargs $extra +period_ns=$period_ns > "$log" 2>&1 || true
  finish=$(date +%s.%N)
  seconds=$(echo "$finish - $start" | bc)
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  printf '%-24s %-12s %6.2f s\n' "$name" "${verdict:-CRASH}" "$seconds"
  grep -E '^FIGURE' "$log" | sed 's/^/    /' || true
  grep -B1 '^BENCH FAIL' "$log" | head -1 | sed 's/^/    /' || true
  if [ "$verdict" != "BENCH PASS" ] || grep -q '^%Error' "$log"; then
    status=1
  fi
done <<EOF
$runs
EOF
exit $status
