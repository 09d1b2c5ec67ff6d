# -----------------------------------------------------------------------------
# grt_restore.tcl
# Slice constraints back to the SDC's after the repair
# -----------------------------------------------------------------------------

unset_clock_uncertainty -setup [get_pins u_window_update/newest*/CLK]
