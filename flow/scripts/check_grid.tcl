# -----------------------------------------------------------------------------
# check_grid.tcl
# Stop the floorplan when a supply does not reach the grid
# -----------------------------------------------------------------------------

# Only fixed instances, macros and taps, are judged before placement.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  check_power_grid -net [$net getName] -floorplanning
}
