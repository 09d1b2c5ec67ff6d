# -----------------------------------------------------------------------------
# rob_top.toml
# Sign-off configuration of the engine top level
# -----------------------------------------------------------------------------

include = "signoff/rob_top.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/rob_top/results/asap7/rob_top/base/1_2_yosys.v"
odb   = "build/flow/rob_top/results/asap7/rob_top/base/6_final.odb"
gds   = "build/flow/rob_top/results/asap7/rob_top/base/6_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rob_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rob_top_shift.sdc"]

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

[[macro]]
name = "rob_slice"
lef  = "build/flow/rob_slice/results/asap7/rob_slice/base/rob_slice.lef"
gds  = "build/flow/rob_slice/results/asap7/rob_slice/base/6_final.gds"
lib  = { slow = "build/flow/rob_slice/results/asap7/rob_slice/base/rob_slice_slow.lib", fast = "build/flow/rob_slice/results/asap7/rob_slice/base/rob_slice_fast.lib" }

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and the chains stitched after placement"
