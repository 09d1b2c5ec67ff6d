# -----------------------------------------------------------------------------
# flat_timing.tcl
# Flat timing of the top with every slice inside
# -----------------------------------------------------------------------------

# Read by sta. FLAT_MODE, FLAT_CORNER (SS or FF), FLAT_SLICE and FLAT_TOP
# (sign-off output folders) and FLAT_REFERENCE (the top's reference pins)
# come from flat_timing.sh.
set mode      $::env(FLAT_MODE)
set corner    $::env(FLAT_CORNER)
set slice     $::env(FLAT_SLICE)
set top       $::env(FLAT_TOP)
set kit       $::env(FLAT_KIT_LIB)
set reference $::env(FLAT_REFERENCE)
set helper    /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Libraries and netlists
# -----------------------------------------------------------------------------

foreach vt {LVT SLVT} {
  foreach file [glob $kit/asap7sc7p5t_*_${vt}_${corner}_nldm_*] {
    read_liberty $file
  }
}
foreach sram {fakeram7_256x32 fakeregfile_32x46 fakeregfile_64x64} {
  read_liberty $kit/$sram.lib
}

read_verilog $slice/layout/final.v
read_verilog $top/layout/final.v
link_design rob_top

# -----------------------------------------------------------------------------
# Reference pins
# -----------------------------------------------------------------------------

# Here at_mean_arrival would take the slices' registers into the mean and
# pick one of them, which shifts every port budget away from the top's own
# sign-off. The SDC gets the registers that the top alone chose instead.
set file [open $reference]
set lines [string trim [read $file]]
close $file
if {$lines eq ""} {
  error "no reference pins in $reference"
}
set references [dict create]
foreach line [split $lines "\n"] {
  if {![regexp {^(\S+) (\S+)$} $line -> clock name]} {
    error "unreadable reference line '$line' in $reference"
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1 || [get_full_name $pin] ne $name} {
    error "reference pin $name of $clock is not in the flat netlist"
  }
  dict set references $clock $pin
}

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# The top goes first. A slice's boundary nets are then stitched onto the
# top's nets at the slice pins, whereas the top's SPEF read last would
# replace those nets and drop the slice side. Nothing is timed before the
# last SPEF is in, because a net reduced earlier keeps its partial model.
read_spef $top/parasitics/$corner.spef
set slices [get_cells -filter "ref_name == rob_slice" *]
if {[llength $slices] != 8} {
  error "expected 8 slices in the top netlist, found [llength $slices]"
}
foreach instance $slices {
  read_spef -path [get_full_name $instance] $slice/parasitics/$corner.spef
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# The helper's at_mean_arrival is replaced as soon as the SDC has sourced
# it. A clock without a reference pin fails, and so does a reference that
# the SDC never asks for.
set referred [dict create]
proc refer_arrival {command code result operation} {
  if {$code != 0 || [file normalize [lindex $command end]] ne $::helper} {
    return
  }
  proc ::at_mean_arrival {clock} {
    if {![dict exists $::references $clock]} {
      error "no reference pin of the top alone for $clock"
    }
    dict set ::referred $clock 1
    return [list -clock $clock -reference_pin [dict get $::references $clock]]
  }
}
trace add execution source leave refer_arrival

set ::clock_tree_built 1
source $::env(FLAT_PROJECT)/constraints/rob_top_$mode.sdc
set_propagated_clock [all_clocks]

dict for {clock pin} $references {
  if {![dict exists $referred $clock]} {
    error "the $mode constraints never took the reference pin of $clock"
  }
  puts "FLAT REFERENCE $mode $corner $clock [get_full_name $pin]"
}

# -----------------------------------------------------------------------------
# Annotation
# -----------------------------------------------------------------------------

# OpenSTA also counts a driver with nothing to load (a clock tree's dummy
# load, an unread SRAM output or input port) as unannotated, though it has
# no wire to extract. Those are counted apart as floating, and flat_timing.sh
# fails on every other unannotated or partly annotated driver.
sta::with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set unannotated unread
set partial unread
regexp -line {^Found (\d+) unannotated drivers\.$} $annotation -> unannotated
regexp -line {^Found (\d+) partially unannotated drivers\.$} $annotation -> partial

set floating [dict create]
set loaded {}
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ (unannotated|partially)} $line -> section]} {
    continue
  }
  if {$section ne "unannotated" || ![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  set kind port
  if {$pin ne ""} {
    set kind [get_property [get_cells -of_objects $pin] ref_name]
  } else {
    set port [get_ports -quiet $name]
    if {$port ne ""} {
      set pin [sta::get_port_pin $port]
    }
  }
  set loads 0
  if {$pin ne ""} {
    set iterator [$pin connected_pin_iterator]
    while {[$iterator has_next]} {
      if {[[$iterator next] is_load]} {
        incr loads
      }
    }
    $iterator finish
  }
  if {$pin ne "" && $loads == 0} {
    dict incr floating $kind
  } else {
    lappend loaded $name
  }
}

set floating_count 0
dict for {kind count} $floating {
  puts [format "floating drivers %6d %s" $count $kind]
  incr floating_count $count
}
foreach name [lrange $loaded 0 49] {
  puts "unannotated driver with loads: $name"
}
if {[string is digit -strict $partial] && $partial > 0} {
  set first [string first "Found $partial partially" $annotation]
  puts [join [lrange [split [string range $annotation $first end] "\n"] 0 99] "\n"]
}
puts "FLAT ANNOTATION $mode $corner unannotated $unannotated partial $partial floating $floating_count"

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
set setup [worst_slack -max]
set hold  [worst_slack -min]
puts [format "FLAT %s %s setup %.1f ps hold %.1f ps tns %.1f ps" $mode $corner $setup $hold [total_negative_slack -max]]
