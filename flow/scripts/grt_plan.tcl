# -----------------------------------------------------------------------------
# grt_plan.tcl
# Group leads measured again on the global route
# -----------------------------------------------------------------------------

# The chains were balanced on placement estimates. This hook routes the
# level, measures each group's lead on the routed wires and restores it,
# before the stage's own route and repair.
source $::env(FLOW_SCRIPTS_DIR)/clock_plan.tcl
set ::clock_plan::stage grt

# Five top pins came out up to 15% over the slew limit once extracted (run
# t12), so the repair on the global route aims 20% below it.
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 20

source $::env(FLOW_SCRIPTS_DIR)/set_rc_route.tcl
set_propagated_clock [all_clocks]

# Incremental routing here leaves the estimator with pending edits, which
# stops the stage's repair (EST-0104), so each round routes the whole level.
proc plan_route {} {
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)
  estimate_parasitics -global_routing
}
plan_route

clock_plan::find_slices
clock_plan::collect
clock_plan::report route
clock_plan::balance route {global_connect; detailed_placement; plan_route} 3
clock_plan::report route_balanced

set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
