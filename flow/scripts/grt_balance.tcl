# -----------------------------------------------------------------------------
# grt_balance.tcl
# Block clock lead measured on the global route, before timing repair
# -----------------------------------------------------------------------------

# The tree step sets the blocks' lead over the registers (CTS_BLOCK_LEAD)
# on wire estimates. The blocks' feed runs hundreds of microns between
# buffers, and on the global route it came out about 130 ps slower than
# estimated while the registers' tree moved 15 ps (run t10), so the blocks'
# inputs missed hold by up to 102 ps and took 8,888 hold buffers. This hook
# routes the level, measures the lead on the routed wires, and restores it
# with delay buffers at the register roots or ahead of the blocks' trunk. The
# stage's own global route then runs from the balanced tree, and the
# constraints are read again, since port budgets count from the mean
# register clock arrival.

set block [ord::get_db_block]

# Five top pins came out up to 15% over the slew limit once extracted (run
# t12), so the repair on the global route aims 20% below it.
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 20

source $::env(FLOW_SCRIPTS_DIR)/set_rc_route.tcl

proc balance_arrival {iterm} {
  sta::pin_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise
}

proc balance_register_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    set sum [expr {$sum + [sta::pin_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

proc balance_block_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [balance_arrival $iterm]}]
  }
  expr {$sum / [llength $iterms]}
}

# Each round routes the whole level again: incremental routing here leaves
# the parasitics estimator with pending edits, which stops the stage's own
# repair (EST-0104).
proc balance_route {} {
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)
  estimate_parasitics -global_routing
}

proc balance_update {} {
  global_connect
  detailed_placement
  balance_route
}

# Delay buffers between a root net and its heads until the measured arrival
# reaches the target: one buffer first to learn its delay, then the rest.
proc balance_delay {root_net heads name target measure} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
  lassign [[[lindex $heads 0] getInst] getLocation] x y
  set added 0
  set step 0.0
  for {set round 0} {$round < 10} {incr round} {
    set now [eval $measure]
    set need [expr {$target - $now}]
    if {$need < 10.0} break
    set count [expr {$step > 0.0 ? max(1, int(floor($need / $step))) : 1}]
    for {set i 0} {$i < $count} {incr i} {
      set buffer [odb::dbInst_create $block $master "${name}_route_delay_buffer_$added"]
      set net [odb::dbNet_create $block "${name}_route_delay_$added"]
      $net setSigType CLOCK
      foreach head $heads {
        $head disconnect
        $head connect $net
      }
      [$buffer findITerm A] connect $root_net
      [$buffer findITerm Y] connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set heads [list [$buffer findITerm A]]
      incr added
    }
    balance_update
    set step [expr {max(5.0, ([eval $measure] - $now) / $count)}]
  }
  return $added
}

# The blocks' clock pins are the block pins on clock nets.
set block_iterms {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
      lappend block_iterms $iterm
    }
  }
}
set trunk [$block findInst clock_trunk_0]

if {[llength $block_iterms] && $trunk ne "NULL"} {
  set_propagated_clock [all_clocks]
  balance_route

  set lead $::env(CTS_BLOCK_LEAD)
  set trunk_input [$trunk findITerm A]
  set target [expr {[balance_block_arrival $block_iterms] + $lead}]
  foreach clock [all_clocks] {
    set target [expr {max($target, [balance_register_arrival [get_name $clock]])}]
  }
  utl::info FLW 974 [format "global route: blocks %.1f ps ahead of core_clk registers, target lead %.1f ps" \
    [expr {[balance_register_arrival core_clk] - [balance_block_arrival $block_iterms]}] $lead]

  foreach clock [all_clocks] {
    set name [get_name $clock]
    set root_net [[$block findBTerm [get_full_name [lindex [get_property $clock sources] 0]]] getNet]
    set heads {}
    foreach iterm [$root_net getITerms] {
      if {[$iterm isInputSignal] && ![string match clock_trunk* [[$iterm getInst] getName]]} {
        lappend heads $iterm
      }
    }
    set added [balance_delay $root_net $heads $name $target [list balance_register_arrival $name]]
    utl::info FLW 975 [format "%s: %d delay buffers at the root, mean register arrival %.1f ps" \
      $name $added [balance_register_arrival $name]]
  }
  set added [balance_delay [$trunk_input getNet] [list $trunk_input] clock_trunk [expr {$target - $lead}] \
    [list balance_block_arrival $block_iterms]]
  utl::info FLW 976 "blocks: $added delay buffers ahead of the trunk"

  foreach iterm $block_iterms {
    utl::info FLW 977 [format "%s/%s %.1f ps ahead of the registers" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [expr {[balance_register_arrival core_clk] - [balance_arrival $iterm]}]]
  }

  set ::clock_tree_built 1
  source $::env(FLOW_SDC_FILE)
  set_propagated_clock [all_clocks]

  # A placement estimate leaves the estimator with no pending edits; the
  # stage routes and estimates again from here.
  estimate_parasitics -placement
}
