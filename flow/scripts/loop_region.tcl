# -----------------------------------------------------------------------------
# loop_region.tcl
# Region for the window-update loop registers
# -----------------------------------------------------------------------------

# The update registers that the context read data reaches also drive the
# fragment map rows and counters far south of the context banks, and the
# placer left some of them over 50 um from the banks' pins once the timer
# wheel grew. An inclusive region between the banks' pin edges holds them
# within the plan's 30 um loop span; other cells may still use it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set inner_left ""
set inner_right ""
set bottom ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_32x46"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set edge [$box xMax]
    if {$inner_left eq "" || $edge > $inner_left} { set inner_left $edge }
  } else {
    set edge [$box xMin]
    if {$inner_right eq "" || $edge < $inner_right} { set inner_right $edge }
  }
  if {$bottom eq "" || [$box yMin] < $bottom} { set bottom [$box yMin] }
}
if {$inner_left eq "" || $inner_right eq ""} {
  utl::error FLW 930 "loop region: context banks on both sides not found"
}

set loop_registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {([string match u_window_update/newest* $name] || [string match u_window_update/older* $name])
      && [[$inst getMaster] isSequential]} {
    lappend loop_registers $inst
  }
}
if {[llength $loop_registers] == 0} {
  utl::error FLW 931 "loop region: no window-update loop registers found"
}

# Region box
set x_low  [expr {$inner_left + 1 * $dbu}]
set x_high [expr {$inner_right - 1 * $dbu}]
set y_low  [expr {$bottom + 1 * $dbu}]
set y_high [expr {$bottom + 12 * $dbu}]

set region [odb::dbRegion_create $block loop_registers]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $x_low $y_low $x_high $y_high
set group [odb::dbGroup_create $region loop_registers]
foreach inst $loop_registers {
  $group addInst $inst
}
utl::info FLW 932 [format "loop region: %d registers in %.1f x %.1f um" [llength $loop_registers] \
  [expr {($x_high - $x_low) / double($dbu)}] [expr {($y_high - $y_low) / double($dbu)}]]
