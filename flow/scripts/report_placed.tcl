# -----------------------------------------------------------------------------
# report_placed.tcl
# Placed timing, window-update loop, cell mix and pictures
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set summary [open $::env(REPORTS_DIR)/placed_summary.rpt w]

# Slack at the slow corner, ideal clocks
set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
puts $summary [format "%-28s %10.1f ps" "setup wns" [sta::time_sta_ui $setup_wns]]
puts $summary [format "%-28s %10.1f ps" "setup tns" [sta::time_sta_ui $setup_tns]]
puts $summary [format "%-28s %10.1f ps" "hold wns (ideal clock)" [sta::time_sta_ui $hold_wns]]

# -----------------------------------------------------------------------------
# Window-update loop
# -----------------------------------------------------------------------------

# The loop is every path that starts at a context bank read port or a
# window_update register and ends at a window_update register or a context
# bank.
set context_banks [get_cells -quiet -filter "ref_name==fakeregfile_32x46" *]
if {[llength $context_banks]} {
  set update_registers {}
  foreach cell [all_registers -cells] {
    if {[string match u_window_update/* [get_full_name $cell]]} {
      lappend update_registers $cell
    }
  }
  set loop_start [concat $context_banks $update_registers]
  set loop_end [concat $context_banks $update_registers]

  set loop_report $::env(REPORTS_DIR)/window_update_loop.rpt
  report_checks -path_delay max -from $loop_start -to $loop_end -group_path_count 5 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $loop_report
  set loop_paths [find_timing_paths -path_delay max -from $loop_start -to $loop_end]
  set loop_slack [get_property [lindex $loop_paths 0] slack]
  puts $summary [format "%-28s %10.1f ps (%d context banks, %d registers)" \
    "window-update loop slack" $loop_slack [llength $context_banks] [llength $update_registers]]
}

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -format end > $::env(REPORTS_DIR)/placed_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/placed_paths.rpt

# -----------------------------------------------------------------------------
# Cell mix and utilization
# -----------------------------------------------------------------------------

set cells 0
set slvt 0
set flops 0
set gates 0
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  if {[string match TAPCELL* $name] || [$master isFiller]} continue
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL $name]} { incr slvt }
  if {[string match SDFH* $name]} { incr flops }
  if {[string match ICG* $name]} { incr gates }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

puts $summary [format "%-28s %10d" "placed cells" $cells]
puts $summary [format "%-28s %10d" "scan flops" $flops]
puts $summary [format "%-28s %10d" "clock gates" $gates]
puts $summary [format "%-28s %10.1f %%" "SLVT share" [expr {100.0 * $slvt / $cells}]]
puts $summary [format "%-28s %10.1f um2" "cell area" $cell_area]
puts $summary [format "%-28s %10.1f um2" "macro area" $macro_area]
puts $summary [format "%-28s %10.1f um2" "core area" $core_area]
puts $summary [format "%-28s %10.1f %%" "utilization" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "%-28s %10.1f %%" "cell density off macros" [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
close $summary

puts [exec cat $::env(REPORTS_DIR)/placed_summary.rpt]

# -----------------------------------------------------------------------------
# Pictures
# -----------------------------------------------------------------------------

set resolution [expr {[ord::dbu_to_microns [[$block getDieArea] dy]] / 1500.0}]
save_image -resolution $resolution \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Shape\ Types/Routing/* false} \
  $::env(REPORTS_DIR)/placed.png

# Unit map: each cell coloured by its top-level instance
set boxes [open $::env(OBJECTS_DIR)/placed_units.txt w]
set die [$block getDieArea]
puts $boxes [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [string match TAPCELL* [$master getName]]} continue
  set box [$inst getBBox]
  set unit [expr {[$master isBlock] ? "macro" : [lindex [split [$inst getName] /] 0]}]
  if {$unit eq [$inst getName]} {
    set unit "-"
  }
  puts $boxes "$unit [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]"
}
close $boxes
set scale [expr {1600.0 / max([ord::dbu_to_microns [$die dx]], [ord::dbu_to_microns [$die dy]])}]
exec python3 $::env(FLOW_SCRIPTS_DIR)/unit_map.py $::env(OBJECTS_DIR)/placed_units.txt \
  $::env(REPORTS_DIR)/placed_units.png $scale
