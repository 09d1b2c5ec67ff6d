# -----------------------------------------------------------------------------
# rob_slice_slide.toml
# Sign-off configuration of the slide revision's slice
# -----------------------------------------------------------------------------

include = "signoff/rob_slice.limits.toml"
design  = "designs/rob_slice_slide.json"

# The flow's build folder; -D flow=FOLDER judges another build, and
# -D variant=NAME another flow variant of the slide ECO.
[vars]
flow    = "build/flow"
variant = "slide"

[files]
synth = "$flow/rob_slice/results/asap7/rob_slice/slide_patch/1_2_yosys.v"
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

# The same budgets as the base revision: one register-to-register transfer
# of 1,111 ps split evenly between the levels.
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
reason = "scan flip-flops are swapped in and the four chains stitched after placement, the slide ECO's flops spliced into them"

# -----------------------------------------------------------------------------
# Frozen slice
# -----------------------------------------------------------------------------

# The ECO starts from the slice of record (variant eco) and keeps its clock
# tree, pins, ports and outline, and every instance of the start database,
# the 14 SRAMs among them, in its place and orientation (placement). The new
# cells go into free sites and threshold swaps stay in place.
[frozen]
start  = "$flow/rob_slice/results/asap7/rob_slice/eco/6_final.odb"
keep   = ["clock_tree", "placement", "pins", "ports", "outline"]
except = ["u_slice_regs.slides*", "u_window_update.count_slide*"]
reason = "the slide counter and its count strobe are new flip-flops, each a new sink on the nearest existing leaf net of the tree; no clock cell is added or moved"

# -----------------------------------------------------------------------------
# Goals
# -----------------------------------------------------------------------------

# The specification's ECO limits are 300 added cells and 2% of the base's
# cells moved. The slice of record (run s10e) holds 78,636 instances: 44,784
# fill and decap cells, 3,031 taps, 14 SRAMs and 30,807 cells, its
# placed_cells in sign-off. 2% of 30,807 is 616.
[[goal]]
figure = "cells_added"
max    = 300

[[goal]]
figure = "cells_moved"
max    = 616
