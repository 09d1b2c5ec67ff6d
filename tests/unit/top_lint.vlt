// -----------------------------------------------------------------------------
// top_lint.vlt
// Lint waivers for the top-level RTL
// -----------------------------------------------------------------------------

`verilator_config

// Shared package: the slice uses the constants that the top does not
lint_off -rule UNUSEDPARAM -file "*rtl/rob_pkg.sv"

// Byte strobes are ignored and addresses are word aligned (Endeavour-ROB
// interface specification, section 4.1)
lint_off -rule UNUSEDSIGNAL -file "*rtl/rob_top.sv" -match "*axil_wstrb*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/axil_slave.sv" -match "*axil_awaddr*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/axil_slave.sv" -match "*axil_araddr*"

// FIFO fill is used by the skid buffer only
lint_off -rule PINCONNECTEMPTY -file "*rtl/release_*.sv" -match "*fill*"
