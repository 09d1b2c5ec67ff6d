# -----------------------------------------------------------------------------
# rob_slice.limits.toml
# Sign-off limits of the reorder slice partition
# -----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 50000

# Slice share of the 3% static drop; the top level holds the other 2.0%.
[limits]
ir_drop_pct = 1.0

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# SRAM power assumed for the drop analysis
[power]
macro_mw.fakeram7_256x32   = 1.6
macro_mw.fakeregfile_64x64 = 0.8
macro_mw.fakeregfile_32x46 = 0.5

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# -----------------------------------------------------------------------------
# Goals
# -----------------------------------------------------------------------------

# Die outline at RTL freeze, 70.20 x 209.52 um, from the 52% starting utilization
[[goal]]
figure = "die_area_um2"
min    = 14700.0
max    = 14710.0
