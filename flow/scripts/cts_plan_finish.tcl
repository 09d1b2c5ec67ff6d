# -----------------------------------------------------------------------------
# cts_plan_finish.tcl
# Group leads, gate feeds and repair after the tree
# -----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS_DIR)/clock_plan.tcl
set block [ord::get_db_block]

# The tree builder routes its upper levels at double spacing, which the
# estimate does not model (run t12: 0.74 of the estimated capacitance
# extracted), so its nets route at default spacing.
set ruled 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ruled
  }
}
utl::info FLW 983 "$ruled clock nets set to the default routing rule"

# -----------------------------------------------------------------------------
# Leads and gates
# -----------------------------------------------------------------------------

set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_plan::find_slices
clock_plan::collect
clock_plan::report tree
clock_plan::balance tree {global_connect; detailed_placement; estimate_parasitics -placement} 8
clock_plan::report balanced

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS_DIR)/scan_chain_ends.tcl
# The leaf order runs again after the gate order, which reads its chain
# procedures, and takes out the buffers that the moves leave unloaded.
source $::env(FLOW_SCRIPTS_DIR)/scan_reorder.tcl
source $::env(FLOW_SCRIPTS_DIR)/scan_gate_order.tcl
source $::env(FLOW_SCRIPTS_DIR)/scan_reorder.tcl

# -----------------------------------------------------------------------------
# Constraints and repair
# -----------------------------------------------------------------------------

# Port budgets count from the mean register clock arrival once the tree is
# built, so the constraints are read again.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
