# -----------------------------------------------------------------------------
# repair_placed.tcl
# Setup repair on the globally placed netlist
# -----------------------------------------------------------------------------

# The stock flow repairs setup only after the clock tree. Repairing here,
# before legalization, lets the placed slack be judged against the plan.
estimate_parasitics -placement
repair_timing_helper -setup
