# -----------------------------------------------------------------------------
# rob_top.limits.toml
# Sign-off limits of the engine top level
# -----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 32000

# Top share of the 3% static drop; each slice holds the other 1.0%.
[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "axil_clk"
modes          = ["func"]
period_ns      = 2.222
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# -----------------------------------------------------------------------------
# Ports
# -----------------------------------------------------------------------------

[[timing.port]]
name      = "*_clk"
modes     = ["func", "shift"]
driver    = "BUFx4_ASAP7_75t_L"

# The minimum input delay of 20 ps is the fastest clock-to-output of the
# neighbouring flops.

[[timing.port]]
name      = "in_*"
modes     = ["func"]
input_ns  = [0.02, 0.45]
output_ns = [0.0, 0.45]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "rel_*"
modes     = ["func"]
input_ns  = [0.02, 0.45]
output_ns = [0.0, 0.45]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "axil_*"
modes     = ["func"]
input_ns  = [0.02, 1.2]
output_ns = [0.0, 1.2]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

# Both resets come from the distant controller and are timed against axil_clk.
[[timing.port]]
name      = "*_rst_n"
modes     = ["func"]
input_ns  = [0.02, 1.2]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.02, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

# -----------------------------------------------------------------------------
# Goals
# -----------------------------------------------------------------------------

# Accepted packets per microsecond in the workload run
[[goal]]
figure = "bench_mpps"
min    = 900.0

# Die outline at RTL freeze, 671.004 x 268.38 um (2.5:1), eight slices in one row
[[goal]]
figure = "die_area_um2"
min    = 180000.0
max    = 180090.0
