# -----------------------------------------------------------------------------
# hold_causes.tcl
# What each hold buffer of the routed top stands for
# -----------------------------------------------------------------------------

# Read by sta (make top-hold-causes). HOLD_CORNER (SS, TT or FF), HOLD_TOP
# (a sign-off folder of the top), HOLD_VIEWS (the slice's timing views),
# HOLD_KIT_LIB (the kit's Liberty folder) and HOLD_OUT (the table written)
# come from the caller. The top is read and constrained by the flat timing's
# session of the top alone (tests/flat/flat_reference.tcl), which times it
# with the slices' views as its sign-off does, here in functional mode.
# scripts/hold_causes.py summarizes the table.
set corner $::env(HOLD_CORNER)
set out    $::env(HOLD_OUT)
array set ::env [list FLAT_MODE func FLAT_CORNER $corner FLAT_TOP $::env(HOLD_TOP) \
                   FLAT_KIT_LIB $::env(HOLD_KIT_LIB) FLAT_SLICE_VIEWS $::env(HOLD_VIEWS) \
                   FLAT_REFERENCE $out.reference \
                   FLAT_PROJECT [file normalize [file dirname [info script]]/..]]
source [file dirname [info script]]/../tests/flat/flat_reference.tcl

# -----------------------------------------------------------------------------
# Classes
# -----------------------------------------------------------------------------

# A pin's class: a port, a slice pin, or the unit of a top register
proc pin_class {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set name [get_full_name $pin]
  if {[regexp {^u_slice[0-9]+/} $name]} {
    return slice
  }
  foreach {pattern class} {
    {^g_feeder\[} feeder
    {^u_merge/g_landing\[} landing
    {^u_merge/} merge
    {^u_axil/} axil
    {^u_bridge/} bridge
    {^u_parser/} parser
    {^u_skid/} skid
    {^u_steer/} steer
    {^u_regs/} regs
    {^u_reset/} reset
  } {
    if {[regexp $pattern $name]} {
      return $class
    }
  }
  return other
}

proc ps {value} {
  sta::time_sta_ui $value
}

# -----------------------------------------------------------------------------
# Every hold check
# -----------------------------------------------------------------------------

# For the worst hold path to each endpoint: the delay of the hold buffers on
# it (cells named hold<n>), the capture clock less the launch clock, the
# credit for the shared clock path, the check itself, and the slack.
set rows {}
set ends [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1]
foreach end $ends {
  if {![$end is_check]} {
    continue
  }
  set points [get_property $end points]
  set start_pin [get_property [lindex $points 0] pin]
  set end_pin [get_property [lindex $points end] pin]
  set buffers 0
  set buffer_delay 0.0
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && ![get_property $pin is_port]} {
      set inst [get_full_name [get_cells -of_objects $pin]]
      if {[regexp {(^|/)hold[0-9]+$} $inst] && [get_property $pin direction] eq "output"} {
        incr buffers
        set buffer_delay [expr {$buffer_delay + $arrival - $previous}]
      }
    }
    set previous $arrival
  }
  # The launch clock pin: the register's or the slice's where the path
  # starts (none for a port). Its arrival is read once every path is
  # collected, since a new query can free the paths found.
  set clock_pin ""
  if {![get_property $start_pin is_port]} {
    set inst [get_cells -of_objects $start_pin]
    if {[get_property $inst ref_name] eq "rob_slice"} {
      set clock_pin [get_full_name $inst]/core_clk
    } else {
      set clock_pin [get_full_name $inst]/CLK
    }
  }
  set first [get_property [lindex $points 0] arrival]
  set arrival [ps [$end data_arrival_time]]
  set capture [ps [$end target_clk_delay]]
  set required [ps [$end data_required_time]]
  set margin [ps [$end margin]]
  set slack [ps [$end slack]]
  # required = capture + uncertainty + check - credit
  set credit [expr {$capture + 8.0 + $margin - $required}]
  lappend rows [list [pin_class $start_pin] [pin_class $end_pin] $buffers $buffer_delay \
                  $capture $credit $margin $slack $first $required $arrival $clock_pin \
                  [get_full_name $start_pin] [get_full_name $end_pin]]
}

set file [open $out w]
puts $file "start\tend\tbuffers\tbuffer_delay_ps\tclock_skew_ps\tcrpr_ps\tcheck_ps\tslack_ps\tclock_to_start_ps\tneed_ps\tunbuffered_ps\tstartpoint\tendpoint"
# Delay that each path needs from its launch clock, and what it has
# without its hold buffers
foreach row $rows {
  lassign $row a b n d capture credit margin slack first required arrival clock_pin sp ep
  set launch ""
  if {$clock_pin ne ""} {
    set pin [get_pins -quiet $clock_pin]
    if {[llength $pin] == 1} {
      set launch [sta::pin_property $pin arrival_min_rise]
    }
  }
  if {$launch eq ""} {
    lassign {NA NA NA NA} skew to_first need own
  } else {
    set skew [format %.1f [expr {$capture - $launch}]]
    set to_first [format %.1f [expr {$first - $launch}]]
    set need [format %.1f [expr {$required - $launch}]]
    set own [format %.1f [expr {$arrival - $d - $launch}]]
  }
  puts $file [format "%s\t%s\t%d\t%.1f\t%s\t%.1f\t%.1f\t%.1f\t%s\t%s\t%s\t%s\t%s" $a $b $n $d $skew $credit $margin $slack $to_first $need $own $sp $ep]
}
close $file
puts "HOLD CAUSES $corner: [llength $rows] endpoints written to $out"

# -----------------------------------------------------------------------------
# Clock gates
# -----------------------------------------------------------------------------

# The mean clock arrival of the registers behind each core_clk gate against
# the free-running registers' (late arrivals), written beside the table
set gated [dict create]
set free_sum 0.0
set free_count 0
foreach pin [all_registers -clock core_clk -clock_pins] {
  set inst [get_cells -of_objects $pin]
  set ref [get_property $inst ref_name]
  if {$ref eq "rob_slice" || [string match ICG* $ref]} {
    continue
  }
  set arrival [sta::pin_property $pin arrival_max_rise]
  # Up the clock net through buffers to a gate, if there is one
  set net [get_nets -of_objects $pin]
  set gate ""
  for {set level 0} {$level < 16} {incr level} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set driver_inst [get_cells -of_objects $driver]
    set driver_ref [get_property $driver_inst ref_name]
    if {[string match ICG* $driver_ref]} {
      set gate [get_full_name $driver_inst]
      break
    }
    if {![string match BUF* $driver_ref]} {
      break
    }
    set net [get_nets -of_objects [get_pins [get_full_name $driver_inst]/A]]
  }
  if {$gate eq ""} {
    set free_sum [expr {$free_sum + $arrival}]
    incr free_count
  } else {
    dict lappend gated $gate $arrival
  }
}
if {!$free_count} {
  error "no free-running core_clk register"
}
set free [expr {$free_sum / $free_count}]
set file [open $out.gates w]
puts $file "gate\tregisters\tmean_ps\tlate_ps"
puts $file [format "free\t%d\t%.1f\t0.0" $free_count $free]
dict for {gate arrivals} $gated {
  set sum 0.0
  foreach arrival $arrivals {
    set sum [expr {$sum + $arrival}]
  }
  set mean [expr {$sum / [llength $arrivals]}]
  puts $file [format "%s\t%d\t%.1f\t%.1f" $gate [llength $arrivals] $mean [expr {$mean - $free}]]
}
close $file
puts "HOLD GATES $corner: [dict size $gated] gates, $free_count free registers at [format %.1f $free] ps"

