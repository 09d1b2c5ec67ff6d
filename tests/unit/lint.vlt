// -----------------------------------------------------------------------------
// lint.vlt
// Lint waivers for the slice RTL
// -----------------------------------------------------------------------------

`verilator_config

// The package is shared with the top level, which uses the other constants
lint_off -rule UNUSEDPARAM -file "*rob_pkg.sv"

// Scan inputs reach the chains when they are stitched after placement
lint_off -rule UNUSEDSIGNAL -file "*rob_slice.sv" -match "*scan_in*"
lint_off -rule UNUSEDSIGNAL -file "*rob_slice.sv" -match "*scan_en*"

// Slot words carry the fragment code beside the handle; beats take the kinds
// from the fragment map, so only the handle bits are read back
lint_off -rule UNUSEDSIGNAL -file "*release_sequencer.sv" -match "*'word'[31:24]*"
