# -----------------------------------------------------------------------------
# grt_margins.tcl
# Slice repair margins on the global route
# -----------------------------------------------------------------------------

# Run s08 read +12.1 ps of setup on the global route and -8.6 ps extracted,
# and two release pins came out 5% over the slew limit. The repair on the
# global route aims above both gaps.
set ::env(SETUP_SLACK_MARGIN) 30
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 20

source $::env(FLOW_SCRIPTS_DIR)/set_rc_route.tcl
