# -----------------------------------------------------------------------------
# macros.tcl
# Eight slices in one row along the south edge
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left   [ord::dbu_to_microns [$core xMin]]
set core_right  [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rob_slice"} continue
  if {![regexp {slice\D*(\d+)} [$inst getName] -> index]} {
    utl::error FLW 960 "no slice number in [$inst getName]"
  }
  lappend slices [list $index $inst]
}
set slices [lmap slice [lsort -integer -index 0 $slices] {lindex $slice 1}]
if {[llength $slices] != 8} {
  utl::error FLW 961 "expected 8 slices, found [llength $slices]"
}

# Slice 0 westmost, port edges north against the top-level strip. The row
# is centred with 8 um channels; slice origins sit on the 0.048 um grid so
# their M5 pins stay on the top's tracks.
set slice_width [ord::dbu_to_microns [[[lindex $slices 0] getMaster] getWidth]]
set channel 8.0
set row_width [expr {8 * $slice_width + 7 * $channel}]
set first [expr {$core_left + ($core_right - $core_left - $row_width) / 2.0}]
set grid 0.048
set y [expr {ceil($core_bottom / $grid - 1e-6) * $grid}]

foreach inst $slices {
  set x [expr {round($first / $grid) * $grid}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  set first [expr {$first + $slice_width + $channel}]
}
