#!/bin/bash
# -----------------------------------------------------------------------------
# xcheck.sh
# Four-state reset simulation of the slice in Icarus
# -----------------------------------------------------------------------------
set -euo pipefail

# Usage: xcheck.sh [RTL_DIR]   (default: rtl)
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
rtl=${1:-rtl}
build=${XCHECK_BUILD:-build/xcheck}
mkdir -p "$build"

files=$(python3 -c "import json; print(' '.join(json.load(open('designs/rob_slice.json'))['files']))")
files=${files//rtl\//$rtl/}
iverilog -g2012 -o "$build/slice" -s xcheck_slice_tb $files "$rtl"/macros/*.sv tests/unit/ICGx1_ASAP7_75t_L.sv \
  tests/xcheck/xcheck_slice_tb.sv 2>&1 | grep -v "sorry: constant selects" || true
[ -f "$build/slice" ] || { echo "XCHECK ERROR: the slice does not compile"; exit 1; }
vvp -n "$build/slice" | tee "$build/slice.log" | grep -v '\$finish'
grep -q "^XCHECK PASS" "$build/slice.log"
