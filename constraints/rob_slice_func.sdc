# -----------------------------------------------------------------------------
# rob_slice_func.sdc
# Reorder slice constraints, functional mode
# -----------------------------------------------------------------------------

# Units are ps and fF, from the standard-cell Liberty.

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------

set core_period 1111

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# The top's clock tree drives the port. The block's timing model is written
# without this cell (FLOW_TIMING_MODEL), because write_timing_model would
# count its delay into every arc.
if {![info exists ::env(FLOW_TIMING_MODEL)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports core_clk]
}

# -----------------------------------------------------------------------------
# Scan enable
# -----------------------------------------------------------------------------

# Functional mode holds scan enable low, so its input delay below times
# nothing in this mode; the shift mode times it. The implementation flow sets
# FLOW_SCAN_ENABLE_FREE and leaves it free, so that shift paths and the scan
# enable tree also get hold repair, against the same 20 ps minimum input delay
# as the shift mode's.
if {![info exists ::env(FLOW_SCAN_ENABLE_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Scan enable only changes between shift and capture, at the 10 ns shift
  # clock, so its tree is not held to the functional period; hold stays.
  set_false_path -setup -from [get_ports scan_en]
}

# -----------------------------------------------------------------------------
# Boundary
# -----------------------------------------------------------------------------

# Every port is registered on both sides of the boundary, so one
# register-to-register transfer of 1111 ps is split evenly: 555 ps outside
# for the top-level register and its wire, 556 ps here for the pin, the
# wire and the slice register.
set outside_max 555
set outside_min 20
set outside [at_mean_arrival core_clk]

proc slice_inputs {ports} {
  upvar outside outside outside_max outside_max outside_min outside_min
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $ports
  set_input_delay {*}$outside -max $outside_max $ports
  set_input_delay {*}$outside -min $outside_min $ports
}

proc slice_outputs {ports} {
  upvar outside outside outside_max outside_max
  set_load 5 $ports
  set_output_delay {*}$outside -max $outside_max $ports
  set_output_delay {*}$outside -min 0 $ports
}

# Ingress
slice_inputs [get_ports {pkt_valid pkt_data[*]}]
slice_outputs [get_ports pkt_credit]

# Release
slice_inputs [get_ports rls_credit]
slice_outputs [get_ports {rls_valid rls_data[*]}]

# Registers and timer tick
slice_inputs [get_ports {reg_valid reg_write reg_addr[*] reg_wdata[*] wheel_tick}]
slice_outputs [get_ports {reg_rvalid reg_rdata[*]}]

# Reset, registered at the top
slice_inputs [get_ports core_rst_n]

# Scan
slice_inputs [get_ports {scan_en scan_in[*]}]
slice_outputs [get_ports {scan_out[*]}]

# -----------------------------------------------------------------------------
# Derating
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so their cells carry 10%.
set sram_cells [get_lib_cells {*/fakeram7_256x32 */fakeregfile_32x46 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
