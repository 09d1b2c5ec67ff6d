#!/bin/bash
# -----------------------------------------------------------------------------
# selftest.sh
# Four-state check must fail without the wheel clear
# -----------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
copy=build/xcheck_selftest
rm -rf "$copy"
mkdir -p "$copy"
cp -r rtl "$copy/rtl"
patch -s -p1 -d "$copy" < tests/xcheck/no_wheel_clear.patch

if XCHECK_BUILD=$copy/run bash tests/xcheck/xcheck.sh "$copy/rtl" > "$copy/result.log" 2>&1; then
  cat "$copy/result.log"
  echo "SELFTEST FAIL: the copy without the wheel clear passed"
  exit 1
fi
grep "XCHECK" "$copy/result.log" | head -3
echo "SELFTEST PASS: the copy without the wheel clear was caught"
