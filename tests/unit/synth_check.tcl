# -----------------------------------------------------------------------------
# synth_check.tcl
# Generic synthesis check of the slice RTL
# -----------------------------------------------------------------------------

yosys -import

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Macros and the clock gate stay black boxes
foreach macro {fakeregfile_32x46 fakeregfile_64x64 fakeram7_256x32} {
  read_liberty -lib $lib_dir/$macro.lib
}
read_liberty -lib $lib_dir/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib

set files {
  rtl/rob_pkg.sv rtl/sram_context.sv rtl/sram_wheel.sv rtl/sram_slot.sv
  rtl/context_store.sv rtl/slot_store.sv rtl/window_update.sv rtl/event_select.sv rtl/ingress_queue.sv
  rtl/timer_wheel.sv rtl/release_sequencer.sv rtl/slice_regs.sv rtl/rob_slice.sv
}
read_slang --top rob_slice {*}$files

synth -top rob_slice
stat
