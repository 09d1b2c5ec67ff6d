# -----------------------------------------------------------------------------
# pins.tcl
# Slice ports at the middle of the north edge
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [expr {[ord::dbu_to_microns [$die xMax]] - [ord::dbu_to_microns [$die xMin]]}]
set die_top [ord::dbu_to_microns [$die yMax]]

# Ports from west to east: ingress, then the register, clock, reset and
# scan group around the middle, then the release stream.
proc bus_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^${name}\\\[(\\d+)\\\]$" [$bterm getName] -> index]} {
      lappend bits [list $index [$bterm getName]]
    }
  }
  if {![llength $bits]} {
    return [list $name]
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

set order {}
foreach name {pkt_credit pkt_valid pkt_data
              reg_valid reg_write reg_addr reg_wdata core_rst_n core_clk wheel_tick
              scan_en scan_in scan_out reg_rvalid reg_rdata
              rls_credit rls_valid rls_data} {
  lappend order {*}[bus_bits $name]
}

if {[llength $order] != [llength [$block getBTerms]]} {
  utl::error FLW 901 "pin order names [llength $order] of [llength [$block getBTerms]] ports"
}

# Three M5 tracks a pin leave room for the via to M4 beside each one.
set track_pitch 0.048
set track_offset 0.012
set pin_pitch [expr {3 * $track_pitch}]
set span [expr {([llength $order] - 1) * $pin_pitch}]
set first_track [expr {round(($die_width - $span) / 2.0 / $track_pitch)}]

set x [expr {$track_offset + $first_track * $track_pitch}]
foreach name $order {
  place_pin -pin_name $name -layer M5 -location [list $x $die_top] -force_to_die_boundary
  set x [expr {$x + $pin_pitch}]
}
