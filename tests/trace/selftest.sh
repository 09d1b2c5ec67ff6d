#!/bin/bash
# -----------------------------------------------------------------------------
# selftest.sh
# Trace match must fail on a deliberately changed copy
# -----------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
copy=build/trace_selftest
rm -rf "$copy"
mkdir -p "$copy"
cp -r rtl "$copy/rtl"
patch -s -p1 -d "$copy" < tests/trace/deliberate_change.patch

if TRACE_BUILD=build/trace_selftest/run bash tests/trace/trace_match.sh "$copy/rtl" > "$copy/result.log" 2>&1; then
  cat "$copy/result.log"
  echo "SELFTEST FAIL: the changed copy matched"
  exit 1
fi
grep -q "TRACE MISMATCH" "$copy/result.log" || { cat "$copy/result.log"; echo "SELFTEST FAIL: no mismatch reported"; exit 1; }
grep "TRACE MISMATCH" -A 3 "$copy/result.log"
echo "SELFTEST PASS: the changed copy was caught"
