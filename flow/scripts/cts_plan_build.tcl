# -----------------------------------------------------------------------------
# cts_plan_build.tcl
# Trunk, taps and group chains ahead of the tree
# -----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS_DIR)/cts_detach_macros.tcl
source $::env(FLOW_SCRIPTS_DIR)/clock_plan.tcl

set block [ord::get_db_block]
set pitch [ord::microns_to_dbu $::env(CTS_TRUNK_PITCH)]
set trunk_master $::env(CTS_TRUNK_BUFFER)
set chain_master $::env(MACRO_CLOCK_BUFFER)
set core_net [[$block findBTerm core_clk] getNet]
set axil_net [[$block findBTerm axil_clk] getNet]

# -----------------------------------------------------------------------------
# Trunk and split
# -----------------------------------------------------------------------------

set pins {}
foreach entry $::block_clock_pins {
  lassign $entry inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lappend pins [list {*}[clock_plan::center $iterm] $iterm]
}
set pins [lsort -integer -index 0 $pins]
set trunk_y [expr {[lindex $pins 0 1] + [ord::microns_to_dbu $::env(CTS_TRUNK_OFFSET)]}]
set middle [expr {([lindex $pins 0 0] + [lindex $pins end 0]) / 2}]

set port_box [[$block findBTerm core_clk] getBBox]
set port_x [$port_box xMax]
set port_y [$port_box yMin]
set first [clock_plan::buffer clock_trunk_0 $trunk_master $port_x $port_y $core_net]
set trunk_net [clock_plan::line clock_trunk $trunk_master $port_x $trunk_y $middle $trunk_y $pitch \
  [[$first findITerm Y] getNet]]

# Every tap sees the same split levels and cells: halves of the row down to
# one slice, a line of buffers to each half's middle.
proc split_row {pins input x} {
  set trunk_y $::clock_plan::trunk_y
  if {[llength $pins] == 1} {
    lassign [lindex $pins 0] pin_x pin_y iterm
    set name [[$iterm getInst] getName]
    set net [clock_plan::line clock_split_$name $::env(CTS_TRUNK_BUFFER) $x $trunk_y $pin_x $trunk_y \
      $::clock_plan::pitch $input]
    set tap [clock_plan::buffer clock_tap_$name $::env(MACRO_CLOCK_BUFFER) $pin_x $trunk_y $net]
    $iterm connect [[$tap findITerm Y] getNet]
    return [list $name $tap]
  }
  set half [expr {[llength $pins] / 2}]
  set taps {}
  foreach group [list [lrange $pins 0 [expr {$half - 1}]] [lrange $pins $half end]] {
    set group_x [expr {([lindex $group 0 0] + [lindex $group end 0]) / 2}]
    set name "clock_split_[[[lindex $group 0 2] getInst] getName]_[llength $group]"
    set net [clock_plan::line $name $::env(CTS_TRUNK_BUFFER) $x $trunk_y $group_x $trunk_y \
      $::clock_plan::pitch $input]
    lappend taps {*}[split_row $group $net $group_x]
  }
  return $taps
}
set ::clock_plan::trunk_y $trunk_y
set ::clock_plan::pitch $pitch
set taps [split_row $pins $trunk_net $middle]

# -----------------------------------------------------------------------------
# Groups
# -----------------------------------------------------------------------------

# The port's loads, less the trunk, by unit. A feeder's registers near its
# slice form the slice's group, and those near its landing buffer join the
# landing buffer's group; the few that placement put beside the centre are
# clocked with the centre.
set near [ord::microns_to_dbu $::env(CTS_PLAN_NEAR)]
set units {}
foreach iterm [$core_net getITerms] {
  if {![$iterm isInputSignal] || [$iterm getInst] eq $first} continue
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|ICG)} $master]} {
    utl::error FLW 1010 "core_clk drives [$inst getName] ($master), which is no register or gate"
  }
  dict lappend units [clock_plan::unit_of [$inst getName]] $iterm
}

proc centroid {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
}

set pin_x {}
foreach entry $pins {
  regexp {(\d+)$} [[[lindex $entry 2] getInst] getName] -> k
  dict set pin_x $k [lindex $entry 0]
}

set sinks {}
proc add_sink {group iterm} {
  upvar sinks sinks
  set master [[[$iterm getInst] getMaster] getName]
  dict lappend sinks $group [expr {[string match ICG* $master] ? "gates" : "registers"}] $iterm
}
# The centre and the ingress registers span the row, so each is split in
# three regions, each with its own chain from the tap nearest the region.
set row_start [lindex $pins 0 0]
set row_width [expr {[lindex $pins end 0] - $row_start}]
proc region {iterm} {
  upvar row_start row_start row_width row_width
  lassign [[$iterm getInst] getLocation] x y
  expr {min(2, max(0, int(3.0 * ($x - $row_start) / $row_width)))}
}
dict for {unit iterms} $units {
  if {[regexp {^landing(\d)$} $unit -> k]} {
    foreach iterm $iterms {
      add_sink landing$k $iterm
    }
  } elseif {![regexp {^feeder(\d)$} $unit]} {
    foreach iterm $iterms {
      add_sink $unit[region $iterm] $iterm
    }
  }
}
dict for {unit iterms} $units {
  if {![regexp {^feeder(\d)$} $unit -> k]} continue
  lassign [centroid [dict get $units landing$k]] landing_x landing_y
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - [dict get $pin_x $k]) <= $near} {
      add_sink slice$k $iterm
    } elseif {abs($x - $landing_x) <= $near} {
      add_sink landing$k $iterm
    } else {
      add_sink centre[region $iterm] $iterm
    }
  }
}
foreach iterm [$axil_net getITerms] {
  if {[$iterm isInputSignal]} {
    add_sink axil $iterm
  }
}

# A chain of delay buffers on a line from its head toward the middle of the
# group's registers; its last net is the group's root, which the tree builder
# buffers. Gates start a few nodes up the chain and are moved after the tree.
proc build_chain {group head_net x0 y0 length entries} {
  set block [ord::get_db_block]
  set registers {}
  set gates {}
  foreach {kind iterm} $entries {
    lappend [expr {$kind eq "gates" ? "gates" : "registers"}] $iterm
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x1 [expr {$sum_x / [llength $registers]}]
  set y1 [expr {$sum_y / [llength $registers]}]
  set net $head_net
  set nodes [list $net]
  for {set i 1} {$i <= $length} {incr i} {
    set fraction [expr {double($i) / $length}]
    set buffer [clock_plan::buffer clock_chain_${group}_$i $::env(MACRO_CLOCK_BUFFER) \
      [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}] $net]
    set net [[$buffer findITerm Y] getNet]
    lappend nodes $net
  }
  $net rename clock_group_$group
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect $net
  }
  set gate_net [lindex $nodes [expr {max(1, $length - $::env(CTS_PLAN_GATE_START))}]]
  foreach iterm $gates {
    $iterm disconnect
    $iterm connect $gate_net
  }
  utl::info FLW 1011 [format "%s: chain of %d, %d registers, %d gates" $group $length \
    [llength $registers] [llength $gates]]
}

set chain_length $::env(CTS_PLAN_CHAIN)
foreach {name tap} $taps {
  regexp {(\d+)$} $name -> k
  lassign [$tap getLocation] x y
  build_chain slice$k [[$tap findITerm Y] getNet] $x $y $chain_length [dict get $sinks slice$k]
  build_chain landing$k [[$tap findITerm Y] getNet] $x $y $chain_length [dict get $sinks landing$k]
}

# Each region's chains hang from the tap nearest the middle of its
# registers.
foreach group [dict keys $sinks] {
  if {![regexp {^(centre|ingress)\d$} $group]} continue
  set registers {}
  foreach {kind iterm} [dict get $sinks $group] {
    lappend registers $iterm
  }
  set group_x [lindex [centroid $registers] 0]
  set nearest inf
  foreach {name tap} $taps {
    lassign [$tap getLocation] x y
    if {abs($x - $group_x) < $nearest} {
      set nearest [expr {abs($x - $group_x)}]
      set region_tap $tap
    }
  }
  lassign [$region_tap getLocation] x y
  set length [expr {[string match ingress* $group] ? $chain_length - 2 : $chain_length}]
  build_chain $group [[$region_tap findITerm Y] getNet] $x $y $length [dict get $sinks $group]
}

set axil_box [[$block findBTerm axil_clk] getBBox]
build_chain axil $axil_net [$axil_box xMax] [$axil_box yMin] 1 [dict get $sinks axil]

global_connect
detailed_placement

# -----------------------------------------------------------------------------
# Tree builder
# -----------------------------------------------------------------------------

# Only the groups' roots and the gates' outputs get a tree, so the trunk,
# taps and chains stay as built.
set roots {}
foreach group [dict keys $sinks] {
  lappend roots clock_group_$group
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set output [[$inst findITerm GCLK] getNet]
    if {$output ne "NULL"} {
      lappend roots [$output getName]
    }
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $roots " "]]
utl::info FLW 1012 "tree builder on [llength $roots] root nets"
