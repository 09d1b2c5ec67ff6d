#!/bin/bash
# -----------------------------------------------------------------------------
# prove.sh
# Equivalence proofs of the bench's surviving mutants
# -----------------------------------------------------------------------------
set -euo pipefail

# Usage: prove.sh [NAME...]   (default: every proof and every self-test)
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${MUTANT_PROOF_BUILD:-build/mutant_proofs}
slide_rtl=${SLIDE_RTL:-build/slide/src/rtl}
status=0

# -----------------------------------------------------------------------------
# Steps
# -----------------------------------------------------------------------------

# mutate SOURCE COPY MODULE PATTERN REPLACEMENT: the copy names its module
# MODULE and differs from the source in that name and in exactly one line.
mutate() {
  local source=$1 copy=$2 module=$3 pattern=$4 replacement=$5
  local name lines
  name=$(basename "$source" .sv)
  sed -e "s/^module $name\$/module $module/" -e "s/$pattern/$replacement/" "$source" > "$copy"
  lines=$(diff "$source" "$copy" | grep -c '^>' || true)
  if [ "$lines" != "$([ "$module" = "$name" ] && echo 1 || echo 2)" ]; then
    echo "PROOF ERROR: $copy does not differ from $source in exactly one line"
    exit 1
  fi
}

wanted() {
  [ ${#selected[@]} -eq 0 ] || [[ " ${selected[*]} " == *" $1 "* ]]
}

# prove NAME TOP EXPECT ENGINE START READ_OPTIONS FILE...: runs SymbiYosys
# and compares its verdict with EXPECT (PASS for a proof, FAIL for a
# self-test). ENGINE is pdr (abc pdr), induction (smtbmc z3, two steps)
# or bmc (abc bmc3 to 120 cycles, for a self-test that fails past the
# wheel's 64-cycle clear). Induction runs on z3, not Yices, because the
# wheel's expiry pick holds a 128-bit sum, on which the installed Yices can
# pass a false property.
# START is zeros, the start that the mutants check takes, or free, where the
# harness applies the reset to an unknown state.
prove() {
  local name=$1 top=$2 expect=$3 engine=$4 start=$5 options=$6
  shift 6
  local job=$build/$name
  local verdict
  wanted "$name" || return 0
  rm -rf "$job"
  mkdir -p "$job"
  {
    case $engine in
      pdr)       printf '[options]\nmode prove\n\n[engines]\nabc pdr\n\n' ;;
      induction) printf '[options]\nmode prove\ndepth 2\n\n[engines]\nsmtbmc z3\n\n' ;;
      bmc)       printf '[options]\nmode bmc\ndepth 120\n\n[engines]\nabc bmc3\n\n' ;;
    esac
    printf '[script]\n'
    printf 'read_slang --top %s %s' "$top" "$options"
    for file in "$@"; do
      printf ' %s' "$(basename "$file")"
    done
    printf '\nprep -top %s\nmemory_map\nopt -fast\n' "$top"
    if [ "$start" = zeros ]; then
      printf 'setundef -zero -init\n'
    fi
    printf '\n[files]\n'
    for file in "$@"; do
      case $file in
        /*) printf '%s\n' "$file" ;;
        *)  printf '%s\n' "$root/$file" ;;
      esac
    done
  } > "$job/$name.sby"
  (cd "$job" && timeout 3600 sby -f "$name.sby" > sby.log 2>&1) || true
  verdict=$(sed -n 's/.*DONE (\([A-Z]*\),.*/\1/p' "$job/sby.log" | tail -1)
  if [ "$verdict" = "$expect" ]; then
    printf '%-24s %-5s as expected\n' "$name" "$verdict"
  else
    printf '%-24s %-5s expected %s, see %s\n' "$name" "${verdict:-ERROR}" "$expect" "$job/sby.log"
    status=1
  fi
}

selected=("$@")
src=$build/src
mkdir -p "$src"

# -----------------------------------------------------------------------------
# Context store: bank 3 also read for the windows of bank 2
# -----------------------------------------------------------------------------

# A miter of the store and its mutant. Extra reads of bank 3 reload a macro
# output that no select passes on until the next read of bank 3.
select_line="(read \& (read_window\[1:0\] == 2'(bank)))"
context="rtl/rob_pkg.sv rtl/macros/fakeregfile_32x46.sv rtl/sram_context.sv rtl/context_store.sv"

mutate rtl/context_store.sv "$src/context_bank3_read.sv" context_store_mutant "$select_line" \
  "(read \& ({read_window[1], (bank == 3) | read_window[0]} == 2'(bank)))"
mutate rtl/context_store.sv "$src/context_bank3_unread.sv" context_store_mutant "$select_line" \
  "(read \& (read_window[1:0] == 2'(bank)) \& (bank != 3))"

prove context_bank3_read context_store_miter PASS pdr zeros "" \
  $context "$src/context_bank3_read.sv" tests/mutants/context_store_miter.sv
prove context_bank3_unread context_store_miter FAIL pdr zeros "" \
  $context "$src/context_bank3_unread.sv" tests/mutants/context_store_miter.sv

# -----------------------------------------------------------------------------
# Timer wheel: write select and waiting clears
# -----------------------------------------------------------------------------

# A bank writes an arm first, else a clear of its current row, else the
# oldest waiting clear of an emptied window's entry, and a cycle without a
# write has an empty mask. wheel_row_empty shows the current row of bank 1
# empty outside the capture cycle and the drain before its own clear, so a
# row clear added there writes zeros over zeros. That is only half of
# clear_due[1] stuck at 1, which also keeps every waiting clear of bank 1
# from the port. wheel_bank1_write_held shows, with a second macro whose
# write enable is held at 1, that the write enable of bank 1 stuck at 1
# changes no word and no read. Its self-test gives the cycle without a write
# the mask of the next waiting clear, as the select had it before, and fails
# on the empty mask in the first such cycle; it leaves the second macro out,
# since the search would then take too long to pass the wheel's clear.
# wheel_request_new shows that a waiting clear never names the row of its
# window's current arm, so a live request never finds its own window and
# row among the waiting clears, known never stops an enqueue, and ~known
# stuck at 1 changes nothing. It also shows that a clear asked for by an
# armed window takes a free place and that a waiting clear leaves only when
# written or cancelled by an arm of its own row. Its self-tests are an arm
# that cancels nothing (wheel_arm_kept_clear) and the window-only matches of
# the earlier wheel, one term at a time: an arm for another row that makes
# the request not live, a waiting clear of another row that stands for the
# request in place 0, and an arm for another row that cancels a clear.
wheel="rtl/rob_pkg.sv rtl/macros/fakeregfile_64x64.sv rtl/sram_wheel.sv rtl/slice_regs.sv"

mutate rtl/timer_wheel.sv "$src/timer_wheel_uncleared.sv" timer_wheel "^\(      end else if (clear_bank\[bank\]\)) begin\$" \
  "\1 \&\& (bank != 1)) begin"
mutate rtl/timer_wheel.sv "$src/timer_wheel_idle_mask.sv" timer_wheel \
  "^        write_mask = unarm_bank\[bank\] ? ROW_BITS'(1) << unarm_bit\[bank\] : '0;\$" \
  "        write_mask = ROW_BITS'(1) << unarm_bit[bank];"
mutate rtl/timer_wheel.sv "$src/timer_wheel_arm_kept_clear.sv" timer_wheel \
  "^\(      assign cancel\[slot\] = \)arm_bank\[bank\] \& " "\11'b0 \& "
mutate rtl/timer_wheel.sv "$src/timer_wheel_live_window_only.sv" timer_wheel \
  "^\(                          \)(arm_bucket == request_bucket));\$" "\11'b1);"
mutate rtl/timer_wheel.sv "$src/timer_wheel_known_window_only.sv" timer_wheel \
  "^\(                           \)(slot_bucket\[0\] == request_bucket)) |\$" "\11'b1) |"
mutate rtl/timer_wheel.sv "$src/timer_wheel_cancel_window_only.sv" timer_wheel \
  "^\(                            \)(slot_bucket\[slot\] == arm_bucket);\$" "\11'b1;"

prove wheel_row_empty timer_wheel_check PASS induction zeros "" \
  $wheel rtl/timer_wheel.sv tests/mutants/timer_wheel_check.sv
prove wheel_free_arm timer_wheel_check FAIL pdr zeros "-G FREE_ARM_BUCKET=1" \
  $wheel rtl/timer_wheel.sv tests/mutants/timer_wheel_check.sv
prove wheel_bank1_uncleared timer_wheel_check FAIL bmc zeros "" \
  $wheel "$src/timer_wheel_uncleared.sv" tests/mutants/timer_wheel_check.sv
prove wheel_bank1_write_held timer_wheel_check PASS induction zeros "-G WRITE_HELD=1" \
  $wheel rtl/timer_wheel.sv tests/mutants/timer_wheel_check.sv
prove wheel_bank1_idle_mask timer_wheel_check FAIL bmc zeros "" \
  $wheel "$src/timer_wheel_idle_mask.sv" tests/mutants/timer_wheel_check.sv
prove wheel_request_new timer_wheel_check PASS induction zeros "-G REQUESTS=1" \
  $wheel rtl/timer_wheel.sv tests/mutants/timer_wheel_check.sv
prove wheel_arm_kept_clear timer_wheel_check FAIL bmc zeros "-G REQUESTS=1" \
  $wheel "$src/timer_wheel_arm_kept_clear.sv" tests/mutants/timer_wheel_check.sv
prove wheel_live_window_only timer_wheel_check FAIL bmc zeros "-G REQUESTS=1" \
  $wheel "$src/timer_wheel_live_window_only.sv" tests/mutants/timer_wheel_check.sv
prove wheel_known_window_only timer_wheel_check FAIL bmc zeros "-G REQUESTS=1" \
  $wheel "$src/timer_wheel_known_window_only.sv" tests/mutants/timer_wheel_check.sv
prove wheel_cancel_window_only timer_wheel_check FAIL bmc zeros "-G REQUESTS=1" \
  $wheel "$src/timer_wheel_cancel_window_only.sv" tests/mutants/timer_wheel_check.sv

# -----------------------------------------------------------------------------
# Window update: every term of opens_below stuck at 1
# -----------------------------------------------------------------------------

# The forced terms change lower_run only for a middle arrival at the gap at
# distance 2 or more, and the check shows that the design finds the open run
# below such an arrival itself. Both revisions.
update="rtl/rob_pkg.sv rtl/macros/fakeregfile_32x46.sv rtl/sram_context.sv rtl/context_store.sv"

prove open_run_base open_run_check PASS pdr free "-G TWO_WINDOWS=1" \
  $update rtl/window_update.sv tests/mutants/open_run_check.sv
prove open_run_any_distance open_run_check FAIL pdr free "-G TWO_WINDOWS=1 -G ANY_DISTANCE=1" \
  $update rtl/window_update.sv tests/mutants/open_run_check.sv
if wanted open_run_slide; then
  make --no-print-directory slide-source > /dev/null
fi
prove open_run_slide open_run_check PASS pdr free "-G TWO_WINDOWS=1" \
  $update "$slide_rtl/window_update.sv" tests/mutants/open_run_check.sv

exit $status
