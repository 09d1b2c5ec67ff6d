#!/bin/bash
# -----------------------------------------------------------------------------
# run_unit.sh
# Builds and runs the slice unit benches
# -----------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit
mkdir -p "$build"
cd "$root"

rtl=(rtl/rob_pkg.sv rtl/macros/fakeregfile_32x46.sv rtl/macros/fakeregfile_64x64.sv rtl/macros/fakeram7_256x32.sv
     rtl/sram_context.sv rtl/sram_wheel.sv rtl/sram_slot.sv rtl/context_store.sv rtl/slot_store.sv
     rtl/window_update.sv rtl/event_select.sv rtl/ingress_queue.sv rtl/timer_wheel.sv rtl/release_sequencer.sv
     rtl/slice_regs.sv rtl/rob_slice.sv tests/unit/ICGx1_ASAP7_75t_L.sv)

benches=("${@:-window_update_tb rob_slice_tb}")

# Each build: name, top, parameter
builds=()
for bench in ${benches[@]}; do
  builds+=("$bench $bench -")
  if [ "$bench" = rob_slice_tb ]; then
    builds+=("rob_slice_tb_depth8 rob_slice_tb -GDEPTH=8" "rob_slice_tb_depth20 rob_slice_tb -GDEPTH=20")
  fi
done

for build_line in "${builds[@]}"; do
  read -r name top parameter <<< "$build_line"
  [ "$parameter" = - ] && parameter=
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 8 --top-module "$top" $parameter \
    -Mdir "$build/$name" -o "$name" "${rtl[@]}" "tests/unit/$top.sv" > "$build/$name.build.log" 2>&1 \
    || { tail -30 "$build/$name.build.log"; exit 1; }
done

status=0
for build_line in "${builds[@]}"; do
  read -r name top parameter <<< "$build_line"
  plusargs=("")
  case $name in
    rob_slice_tb)   plusargs=("+test=directed" "+test=random +seed=1" "+test=random +seed=2" "+test=random +seed=3") ;;
    rob_slice_tb_*) plusargs=("+test=directed" "+test=random +seed=4") ;;
  esac
  for args in "${plusargs[@]}"; do
    log=$build/$name${args//[ +=]/_}.log
    "$build/$name/$name" $args > "$log" 2>&1 || true
    if grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL\|%Error" "$log"; then
      echo "PASS $name $args: $(grep -h "^rob_slice_tb\|^window_update_tb" "$log")"
    else
      echo "FAIL $name $args"
      tail -15 "$log"
      status=1
    fi
  done
done
exit $status
