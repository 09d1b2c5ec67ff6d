# -----------------------------------------------------------------------------
# rob_top_shift.sdc
# Engine top-level constraints, scan shift mode
# -----------------------------------------------------------------------------

# Units are ps and fF, from the standard-cell Liberty.

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# Both clocks shift at 10 ns from the same source, edges aligned.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name axil_clk -period 10000 [get_ports axil_clk]
set_clock_uncertainty -setup 35 [get_clocks {core_clk axil_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk axil_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {core_clk axil_clk}]

# -----------------------------------------------------------------------------
# Scan enable
# -----------------------------------------------------------------------------

# Scan enable is a timed input of this mode, not a constant: it rises before
# the first shift edge and falls before the capture edge, and every SE pin and
# clock-gate test enable must settle before the next edge. It takes the same
# budget as every other port of the mode (below).

# -----------------------------------------------------------------------------
# Ports
# -----------------------------------------------------------------------------

# Every port gets 3000 ps outside in shift mode, against the clock of its
# interface.
set core_outside [at_mean_arrival core_clk]
set axil_outside [at_mean_arrival axil_clk]

set core_inputs [get_ports {in_tvalid in_tdata[*] in_tuser[*] rel_ready scan_en scan_in[*]}]
set core_outputs [get_ports {in_tready rel_valid rel_data[*] scan_out[*]}]
set axil_inputs [get_ports {axil_awvalid axil_awaddr[*] axil_wvalid axil_wdata[*] axil_wstrb[*]
                            axil_bready axil_arvalid axil_araddr[*] axil_rready
                            core_rst_n axil_rst_n}]
set axil_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp[*] axil_arready
                             axil_rvalid axil_rdata[*] axil_rresp[*]}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [concat $core_inputs $axil_inputs]
set_load 10 [concat $core_outputs $axil_outputs]

set_input_delay {*}$core_outside -max 3000 $core_inputs
set_input_delay {*}$core_outside -min 20 $core_inputs
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

set_input_delay {*}$axil_outside -max 3000 $axil_inputs
set_input_delay {*}$axil_outside -min 20 $axil_inputs
set_output_delay {*}$axil_outside -max 3000 $axil_outputs
set_output_delay {*}$axil_outside -min 0 $axil_outputs

# -----------------------------------------------------------------------------
# Derating
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late 1.05
