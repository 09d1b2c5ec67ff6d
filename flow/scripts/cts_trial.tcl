# -----------------------------------------------------------------------------
# cts_trial.tcl
# The top's tree finish with a trial step ahead of its repair
# -----------------------------------------------------------------------------

# The tree step of a trial variant (make top-cts-trial): cts_feed.tcl as in
# the top of record, with the script CTS_TRIAL_SCRIPT run once the
# constraints are read again and before the timing repair, in the frame of
# cts_feed.tcl, whose variables it reads.
rename repair_timing_helper cts_trial_repair
proc repair_timing_helper {args} {
  if {![info exists ::cts_trial_done]} {
    set ::cts_trial_done 1
    if {[catch {uplevel 1 [list source $::env(CTS_TRIAL_SCRIPT)]} message]} {
      puts $::errorInfo
      error $message
    }
    estimate_parasitics -placement
  }
  cts_trial_repair {*}$args
}
source $::env(FLOW_SCRIPTS_DIR)/cts_feed.tcl
