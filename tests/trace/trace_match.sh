#!/bin/bash
# -----------------------------------------------------------------------------
# trace_match.sh
# Slice port traces against the first trial RTL
# -----------------------------------------------------------------------------
set -euo pipefail

# Usage: trace_match.sh [RTL_DIR]   (default: the work tree's rtl/)
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
candidate=${1:-rtl}
build=${TRACE_BUILD:-build/trace}
reference=$(grep -v '^#' tests/trace/REFERENCE | head -1)
mapfile -t reference_patches < <(grep -v '^#' tests/trace/REFERENCE | tail -n +2 | grep -v '^\s*$')
seeds=(1 2 3 4)
cycles=20000

rm -rf "$build/reference" "$build/candidate"
mkdir -p "$build/reference"
git archive "$reference" rtl | tar -x -C "$build/reference"
for reference_patch in "${reference_patches[@]}"; do
  [ -f "$reference_patch" ] || { echo "TRACE ERROR: reference patch $reference_patch is missing"; exit 1; }
  patch -s -p1 -d "$build/reference" < "$reference_patch" \
    || { echo "TRACE ERROR: reference patch $reference_patch does not apply"; exit 1; }
done
mkdir -p "$build/candidate"
cp -r "$candidate" "$build/candidate/rtl"

sources() {
  local dir=$1
  echo "$dir/rob_pkg.sv"
  ls "$dir"/macros/*.sv
  ls "$dir"/*.sv | grep -v '/rob_pkg.sv$'
}

for side in reference candidate; do
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module trace_tb \
    -Mdir "$build/$side/obj" -o trace $(sources "$build/$side/rtl") \
    tests/unit/ICGx1_ASAP7_75t_L.sv tests/trace/trace_tb.sv > "$build/$side.build.log" 2>&1 \
    || { tail -20 "$build/$side.build.log"; echo "TRACE ERROR: $side does not build"; exit 1; }
done

for seed in "${seeds[@]}"; do
  for side in reference candidate; do
    "$build/$side/obj/trace" +seed=$seed +cycles=$cycles | grep -E '^[0-9]+ ' > "$build/$side.$seed.trace"
  done
  lines=$(wc -l < "$build/reference.$seed.trace")
  if [ "$lines" -ne "$cycles" ]; then
    echo "TRACE ERROR: seed $seed gave $lines of $cycles cycles"
    exit 1
  fi
  if ! cmp -s "$build/reference.$seed.trace" "$build/candidate.$seed.trace"; then
    echo "TRACE MISMATCH: seed $seed, first differing cycle:"
    diff "$build/reference.$seed.trace" "$build/candidate.$seed.trace" | head -4
    exit 1
  fi
  releases=$(awk '$4 == 1' "$build/reference.$seed.trace" | wc -l)
  echo "seed $seed: $cycles cycles, $releases release beats, traces equal"
done
echo "TRACE MATCH against $reference${reference_patches[*]:+ with ${reference_patches[*]}}"
