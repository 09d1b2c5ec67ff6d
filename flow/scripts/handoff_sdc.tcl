# -----------------------------------------------------------------------------
# handoff_sdc.tcl
# One mode's constraints of a routed level as plain SDC
# -----------------------------------------------------------------------------

# The mode's SDC is read as sign-off reads it. All three corners are loaded,
# so each port budget refers to one register near the mean clock arrival at
# every corner, and the written file needs no helper procedures.
unset -nocomplain ::env(FLOW_SCAN_ENABLE_FREE) ::env(FLOW_TIMING_MODEL)
set ::env(CORNERS) "slow typ fast"

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

set written $::env(HANDOFF_SDC_OUT)
write_sdc -no_timestamp $written.raw

# Header
set file [open $written.raw]
set body [read $file]
close $file
set file [open $written w]
puts $file "# Written by flow/scripts/handoff_sdc.tcl from [file tail $::env(HANDOFF_SDC)] on the routed layout."
puts $file "# Units are ps and fF, from the standard-cell Liberty."
puts -nonewline $file $body
close $file
file delete $written.raw

if {[llength [all_clocks]] == 0} {
  utl::error FLW 995 "[file tail $::env(HANDOFF_SDC)] defines no clock"
}

# -----------------------------------------------------------------------------
# Clock insertion delay
# -----------------------------------------------------------------------------

# Measured here rather than taken from the timing model, whose clock tree
# path arcs at the top hold one register arrival without its derate and a
# slice clock pin without the slice's own tree. The slices' own trees are
# left out too, because the report takes their latency from the slow view
# at every corner.
if {[info exists ::env(HANDOFF_LATENCY)]} {
  sta::redirect_file_begin $::env(HANDOFF_LATENCY)
  foreach corner $::env(CORNERS) {
    sta::report_line "Corner $corner, [file tail $::env(HANDOFF_SDC)], derated, from the clock port to this level's registers"
    report_clock_latency -scenes $corner
  }
  sta::redirect_file_end
}
