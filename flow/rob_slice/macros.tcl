# -----------------------------------------------------------------------------
# macros.tcl
# Slice SRAM placement from the data flow
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left   [ord::dbu_to_microns [$core xMin]]
set core_right  [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top    [ord::dbu_to_microns [$core yMax]]

# Banks of one store, ordered by the bank number in the instance path
proc store_banks {master_name} {
  set banks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    if {![regexp {bank\D*(\d+)} [$inst getName] -> index]} {
      utl::error FLW 910 "no bank number in [$inst getName]"
    }
    lappend banks [list $index $inst]
  }
  return [lmap bank [lsort -integer -index 0 $banks] {lindex $bank 1}]
}

# Macro pins sit on M4 tracks when the origin is on the 0.048 um grid in y.
# Rounding goes away from the edge the bank is anchored to.
proc snap_up {y} {
  expr {ceil($y / 0.048 - 1e-6) * 0.048}
}

proc snap_down {y} {
  expr {floor($y / 0.048 + 1e-6) * 0.048}
}

proc place_bank {inst x y orientation} {
  set x [expr {round($x * 1000) / 1000.0}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# -----------------------------------------------------------------------------
# Slot store
# -----------------------------------------------------------------------------

# Two columns of four along the west and east edges, flush with the core
# corners. Pins are on the macro's west edge, so the west column is mirrored
# to face the release sequencer between the columns.
set slot_banks [store_banks fakeram7_256x32]
if {[llength $slot_banks] != 8} {
  utl::error FLW 911 "expected 8 slot banks, found [llength $slot_banks]"
}
set slot_width  8.36
set slot_height 42.0

# The lowest data output sits 36 nm above the bank's bottom edge, so a bank
# stacked flush on another leaves its wire in spacing with the lower bank's
# obstruction (six M4 spacing markers that detailed routing never cleared).
# Stacked banks keep a gap of six grid steps.
set slot_gap 0.288

set slot_bottom [snap_up $core_bottom]
for {set row 0} {$row < 4} {incr row} {
  set y [expr {$slot_bottom + $row * ($slot_height + $slot_gap)}]
  place_bank [lindex $slot_banks $row] $core_left $y MY
  place_bank [lindex $slot_banks [expr {$row + 4}]] [expr {$core_right - $slot_width}] $y R0
}

# -----------------------------------------------------------------------------
# Context store and timer wheel
# -----------------------------------------------------------------------------

# Two stacks facing each other across the window update, below the port
# band. Their backs keep 18 um from the side edges, which leaves a channel
# beside the slot columns and full tap rows.
set context_banks [store_banks fakeregfile_32x46]
set timer_banks [store_banks fakeregfile_64x64]
if {[llength $context_banks] != 4 || [llength $timer_banks] != 2} {
  utl::error FLW 912 "expected 4 context and 2 timer banks"
}
set context_width  6.08
set context_height 16.8
set timer_width    8.36
set timer_height   28.0
set side_gap       18.0
set port_band      16.0

set stack_top [snap_down [expr {$core_top - $port_band}]]
set west_back [expr {$core_left + $side_gap}]
set east_back [expr {$core_right - $side_gap}]

for {set level 0} {$level < 2} {incr level} {
  set y [expr {$stack_top - ($level + 1) * $context_height}]
  place_bank [lindex $context_banks $level] $west_back $y MY
  place_bank [lindex $context_banks [expr {$level + 2}]] [expr {$east_back - $context_width}] $y R0
}

set y [snap_down [expr {$stack_top - 2 * $context_height - $timer_height}]]
place_bank [lindex $timer_banks 0] $west_back $y MY
place_bank [lindex $timer_banks 1] [expr {$east_back - $timer_width}] $y R0

# Window-update loop registers between the context banks
source $::env(FLOW_SCRIPTS_DIR)/loop_region.tcl
