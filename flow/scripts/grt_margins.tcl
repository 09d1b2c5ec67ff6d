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

# The window-update loop keeps 60 ps for the slide ECO's second compare
# (specification, section 9), so its registers are repaired against 60 ps
# more setup uncertainty. grt_restore.tcl takes it off before the stage
# writes its constraints.
set_clock_uncertainty -setup [expr {35 + 60}] [get_pins u_window_update/newest*/CLK]
