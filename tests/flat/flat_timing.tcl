# -----------------------------------------------------------------------------
# flat_timing.tcl
# Flat timing of the top with every slice inside
# -----------------------------------------------------------------------------

# Read by sta. FLAT_MODE, FLAT_CORNER (SS or FF), FLAT_SLICE and FLAT_TOP
# (sign-off output folders), FLAT_REFERENCE (the top's reference pins) and
# FLAT_UNCLOCKED (registers allowed without a clock) come from
# flat_timing.sh.
set mode      $::env(FLAT_MODE)
set corner    $::env(FLAT_CORNER)
set slice     $::env(FLAT_SLICE)
set top       $::env(FLAT_TOP)
set kit       $::env(FLAT_KIT_LIB)
set reference $::env(FLAT_REFERENCE)
set allowed   $::env(FLAT_UNCLOCKED)
set helper    /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Libraries and netlists
# -----------------------------------------------------------------------------

# The sequential cells come from the top's sign-off copy, as in
# flat_reference.tcl. With the kit's own copy, a clock gate whose enable or
# scan enable is held high passes no rising edge, and in shift mode most
# registers would go unclocked.
set sequential $top/liberty$kit
foreach vt {LVT SLVT} {
  set copy [glob -nocomplain $sequential/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*]
  if {[llength $copy] != 1} {
    error "expected one sequential Liberty for $vt $corner in $sequential, found [llength $copy]"
  }
  foreach file [concat [glob $kit/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_${corner}_nldm_*] $copy] {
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
# Clocked registers
# -----------------------------------------------------------------------------

# A register is clocked when a clock reaches its clock pin with every edge
# on which its Liberty launches or checks data. Names in FLAT_UNCLOCKED
# (a pin pattern and its reason a line) may go without a clock, and
# flat_timing.sh fails on every other unclocked register.
set exempt {}
set file [open $allowed]
foreach line [split [read $file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {![regexp {^(\S+)\s+\S} $line -> pattern]} {
    error "no reason given for unclocked register $line in $allowed"
  }
  lappend exempt $pattern
}
close $file

set edges [dict create]
set registers 0
set listed 0
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set port [get_property $pin lib_pin_name]
  set key [get_property $cell ref_name]/$port
  if {![dict exists $edges $key]} {
    set found {}
    foreach arcs [[get_lib_cells -of_objects $cell] timing_arc_sets] {
      if {[get_name [$arcs from]] eq $port && [$arcs role] in {{Reg Clk to Q} setup}} {
        foreach arc [$arcs timing_arcs] {
          lappend found [$arc from_edge_name]
        }
      }
    }
    if {![llength $found]} {
      error "no clock-to-output or setup arc from $key in its Liberty"
    }
    dict set edges $key [lsort -unique $found]
  }
  incr registers
  set clocked 1
  foreach edge [dict get $edges $key] {
    if {!([get_property $pin arrival_max_$edge] > -1e30)} {
      set clocked 0
    }
  }
  if {$clocked} {
    continue
  }
  set name [get_full_name $pin]
  set match 0
  foreach pattern $exempt {
    if {[string match $pattern $name]} {
      set match 1
    }
  }
  if {$match} {
    incr listed
  } else {
    lappend unclocked $name
  }
}

foreach name [lrange $unclocked 0 49] {
  puts "register without a clock: $name"
}
puts "FLAT CLOCKS $mode $corner registers $registers unclocked [expr {[llength $unclocked] + $listed}] listed $listed"

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
set setup [worst_slack -max]
set hold  [worst_slack -min]
puts [format "FLAT %s %s setup %.1f ps hold %.1f ps tns %.1f ps" $mode $corner $setup $hold [total_negative_slack -max]]

# -----------------------------------------------------------------------------
# Endpoints near a miss
# -----------------------------------------------------------------------------

# Every endpoint under FLAT_NEAR_HOLD_PS of hold (6 unless set) and under
# FLAT_NEAR_SETUP_PS of setup (60), one line each, then their count. The
# top's delay buffers for flat hold are chosen from these lines by
# scripts/flat_hold_pins.py.
set near [dict create \
  hold  [expr {[info exists ::env(FLAT_NEAR_HOLD_PS)] ? $::env(FLAT_NEAR_HOLD_PS) : 6}] \
  setup [expr {[info exists ::env(FLAT_NEAR_SETUP_PS)] ? $::env(FLAT_NEAR_SETUP_PS) : 60}]]
foreach {check side} {hold min setup max} {
  set limit [dict get $near $check]
  set ends [find_timing_paths -path_delay $side -group_path_count 1000000 \
              -endpoint_path_count 1 -slack_max $limit -sort_by_slack]
  foreach end $ends {
    puts [format "FLAT NEAR %s %s %s %.2f %s" $mode $corner $check \
            [sta::time_sta_ui [$end slack]] [get_full_name [$end pin]]]
  }
  puts "FLAT NEAR $mode $corner $check count [llength $ends] under $limit ps"
}
