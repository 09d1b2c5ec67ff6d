# -----------------------------------------------------------------------------
# rob_top_func.sdc
# Engine top-level constraints, functional mode
# -----------------------------------------------------------------------------

# Units are ps and fF, from the standard-cell Liberty.

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# Both clocks come from one source with aligned rising edges, so every
# transfer between them is timed as a synchronous path.
create_clock -name core_clk -period 1111 [get_ports core_clk]
create_clock -name axil_clk -period 2222 [get_ports axil_clk]
set_clock_uncertainty -setup 35 [get_clocks {core_clk axil_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk axil_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {core_clk axil_clk}]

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
# Packet pipeline, core_clk
# -----------------------------------------------------------------------------

# The neighbouring pipeline stages are adjacent: 450 ps outside, and 20 ps
# at least, their fastest clock-to-output.
set core_outside [at_mean_arrival core_clk]
set pipeline_inputs [get_ports {in_tvalid in_tdata[*] in_tuser[*] rel_ready}]
set pipeline_outputs [get_ports {in_tready rel_valid rel_data[*]}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $pipeline_inputs
set_input_delay {*}$core_outside -max 450 $pipeline_inputs
set_input_delay {*}$core_outside -min 20 $pipeline_inputs

set_load 5 $pipeline_outputs
set_output_delay {*}$core_outside -max 450 $pipeline_outputs
set_output_delay {*}$core_outside -min 0 $pipeline_outputs

# -----------------------------------------------------------------------------
# Register bus and resets, axil_clk
# -----------------------------------------------------------------------------

# The controller is distant: 1200 ps of the 2222 ps period outside. Both
# resets come from it and are timed against axil_clk.
set axil_outside [at_mean_arrival axil_clk]
set axil_inputs [get_ports {axil_awvalid axil_awaddr[*] axil_wvalid axil_wdata[*] axil_wstrb[*]
                            axil_bready axil_arvalid axil_araddr[*] axil_rready
                            core_rst_n axil_rst_n}]
set axil_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp[*] axil_arready
                             axil_rvalid axil_rdata[*] axil_rresp[*]}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $axil_inputs
set_input_delay {*}$axil_outside -max 1200 $axil_inputs
set_input_delay {*}$axil_outside -min 20 $axil_inputs

set_load 10 $axil_outputs
set_output_delay {*}$axil_outside -max 1200 $axil_outputs
set_output_delay {*}$axil_outside -min 0 $axil_outputs

# -----------------------------------------------------------------------------
# Scan, core_clk
# -----------------------------------------------------------------------------

# In functional mode the scan ports only reach scan inputs; they get the
# pipeline ports' budget.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $scan_inputs
set_input_delay {*}$core_outside -max 450 $scan_inputs
set_input_delay {*}$core_outside -min 20 $scan_inputs

set_load 10 $scan_outputs
set_output_delay {*}$core_outside -max 450 $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs

# -----------------------------------------------------------------------------
# Derating
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late 1.05
