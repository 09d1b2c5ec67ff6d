# -----------------------------------------------------------------------------
# rob_slice_shift.sdc
# Reorder slice constraints, scan shift mode
# -----------------------------------------------------------------------------

# Units are ps and fF, from the standard-cell Liberty.

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------

set shift_period 10000

create_clock -name core_clk -period $shift_period [get_ports core_clk]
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

# Scan enable is a timed input of this mode, not a constant: it rises before
# the first shift edge and falls before the capture edge, and every SE pin and
# clock-gate test enable must settle before the next edge. It takes the same
# budget as every other port of the mode (below).

# -----------------------------------------------------------------------------
# Boundary
# -----------------------------------------------------------------------------

# The top level gives its ports 3000 ps outside in shift mode, and this
# block gives the same to its own.
set outside_max 3000
set outside_min 20
set outside [at_mean_arrival core_clk]

set inputs [get_ports {pkt_valid pkt_data[*] rls_credit reg_valid reg_write reg_addr[*] reg_wdata[*]
                       wheel_tick core_rst_n scan_en scan_in[*]}]
set outputs [get_ports {pkt_credit rls_valid rls_data[*] reg_rvalid reg_rdata[*] scan_out[*]}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $inputs
set_input_delay {*}$outside -max $outside_max $inputs
set_input_delay {*}$outside -min $outside_min $inputs

set_load 10 $outputs
set_output_delay {*}$outside -max $outside_max $outputs
set_output_delay {*}$outside -min 0 $outputs

# -----------------------------------------------------------------------------
# Derating
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so their cells carry 10%.
set sram_cells [get_lib_cells {*/fakeram7_256x32 */fakeregfile_32x46 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
