# -----------------------------------------------------------------------------
# rob_slice.toml
# Sign-off configuration of the reorder slice
# -----------------------------------------------------------------------------

include = "signoff/rob_slice.limits.toml"
design  = "designs/rob_slice.json"

# The flow's build folder; -D flow=FOLDER judges another build. The slice of
# record is the routed slice after its repair (variant eco); -D variant=base
# judges the route before it.
[vars]
flow    = "build/flow"
variant = "eco"

[files]
synth = "$flow/rob_slice/results/asap7/rob_slice/base/1_2_yosys.v"
odb   = "$flow/rob_slice/results/asap7/rob_slice/$variant/6_final.odb"
gds   = "$flow/rob_slice/results/asap7/rob_slice/$variant/6_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rob_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rob_slice_shift.sdc"]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

# Every slice port is registered on both sides of the boundary, so one
# register-to-register transfer of 1,111 ps is split evenly between the levels.
[[timing.port]]
name   = "core_clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.02, 0.555]
output_ns = [0.0, 0.555]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.02, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and the four chains stitched after placement"
