# -----------------------------------------------------------------------------
# cts_feed.tcl
# Clock tree finish of a level with hardened blocks
# -----------------------------------------------------------------------------

# The blocks' feed (cts_clocks.tcl) runs from the clock port on a trunk with
# a buffer every CTS_TRUNK_PITCH um and splits in a binary tree whose
# branches reach about 160 um. Those wires' delay is the same at every
# corner, while the register tree, made of cells, is about 40% faster at FF
# than at SS. The lead set at SS (330 ps) was 49 ps at FF on the global route
# of run t11, and the blocks' inputs missed hold there. Repeaters every
# CTS_FEED_PITCH um make the feed of cells as well; the taps and the clock
# roots are then balanced again, and the constraints and repair follow as in
# cts_finish.tcl.

source $::env(FLOW_SCRIPTS_DIR)/cts_clocks.tcl

# The tree builder routes the register tree's upper levels at double
# spacing, which the global-route estimate does not model. Those nets
# extracted at 0.74 of their estimated capacitance (run t12), so the
# registers were clocked about 45 ps earlier than balanced, and the slices'
# inputs missed hold. The rule is taken off, and the nets route at default
# spacing as estimated.
set ruled 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ruled
  }
}
utl::info FLW 983 "$ruled clock nets set to the default routing rule"

if {[llength $block_iterms]} {
  set feed_pitch [ord::microns_to_dbu $::env(CTS_FEED_PITCH)]
  set feed_count 0

  # Every wire of the trunk and the splits that runs longer than the pitch
  set drivers {}
  foreach inst [$block getInsts] {
    if {[regexp {^clock_(trunk|split)_} [$inst getName]] && ![string match *delay_buffer* [$inst getName]]} {
      lappend drivers $inst
    }
  }
  foreach inst $drivers {
    set output [$inst findITerm Y]
    set net [$output getNet]
    lassign [pin_center $output] x0 y0
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    foreach load $loads {
      lassign [pin_center $load] x1 y1
      set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      set count [expr {int(ceil(double($distance) / $feed_pitch)) - 1}]
      set input $net
      for {set k 1} {$k <= $count} {incr k} {
        set fraction [expr {double($k) / ($count + 1)}]
        set repeater [clock_buffer "clock_feed_$feed_count" $::env(CTS_TRUNK_BUFFER) \
          [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}] $input]
        set input [[$repeater findITerm Y] getNet]
        incr feed_count
      }
      if {$count > 0} {
        $load disconnect
        $load connect $input
      }
    }
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
  utl::info FLW 980 "blocks' feed: $feed_count repeaters"

  # Taps to the latest one again
  set latest 0.0
  foreach entry $taps {
    set latest [expr {max($latest, [arrival [lindex $entry 1]])}]
  }
  foreach entry $taps {
    lassign $entry tap iterm
    set input [$tap findITerm A]
    delay_group [$input getNet] [list $input] "[$tap getName]_feed" $latest [list arrival $iterm]
  }

  # Roots, as in cts_clocks.tcl, on the new feed
  set lead $::env(CTS_BLOCK_LEAD)
  set target [expr {[mean_block_arrival $block_iterms] + $lead}]
  foreach clock [all_clocks] {
    set target [expr {max($target, [mean_register_arrival [get_name $clock]])}]
  }
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set root_net [[$block findBTerm [get_full_name [lindex [get_property $clock sources] 0]]] getNet]
    set heads {}
    foreach iterm [$root_net getITerms] {
      if {[$iterm isInputSignal] && ![string match clock_trunk* [[$iterm getInst] getName]]} {
        lappend heads $iterm
      }
    }
    set added [delay_group $root_net $heads "${name}_feed" $target [list mean_register_arrival $name]]
    utl::info FLW 981 [format "%s: %d more delay buffers at the root, mean register arrival %.1f ps" \
      $name $added [mean_register_arrival $name]]
  }
  delay_group [$trunk_input getNet] [list $trunk_input] clock_trunk_feed [expr {$target - $lead}] \
    [list mean_block_arrival $block_iterms]
  foreach iterm $block_iterms {
    utl::info FLW 982 [format "%s/%s %.1f ps ahead of the registers" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [expr {[mean_register_arrival] - [arrival $iterm]}]]
  }
}

# -----------------------------------------------------------------------------
# Chain ends
# -----------------------------------------------------------------------------

# A chain that ends on a flip-flop with many loads reaches its scan_out port
# through that net's repair buffers: chain 6 ended on the core reset's
# retiming flop, placed amid its loads, and missed setup by 90 ps (run t13).
# Such a last flop trades places with the chain's flop nearest the port that
# drives at most two loads besides the chain, and the port gets a buffer of
# its own at that flop.
proc chain_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_x [[$port getBBox] xMin]
  set port_y [[$port getBBox] yMin]

  # Back from the port to the last flop
  set net [$port getNet]
  set driver [chain_driver $net]
  set shared 0
  while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    if {[llength [input_loads $net]] > 1 || [llength [$net getBTerms]] > 1} {
      set shared 1
    }
    set net [[[$driver getInst] findITerm A] getNet]
    set driver [chain_driver $net]
  }
  if {$driver eq "NULL" || ![string match SDFH* [[[$driver getInst] getMaster] getName]]} continue
  set last [$driver getInst]
  if {!$shared && [llength [input_loads $net]] <= 4} continue

  # Along the chain for the nearest flop with few loads
  set best ""
  set best_distance 0
  set flop $last
  for {set step 0} {$step < 500} {incr step} {
    set previous [chain_driver [[$flop findITerm SI] getNet]]
    if {$previous eq "NULL" || ![string match SDFH* [[[$previous getInst] getMaster] getName]]} break
    set next_input [$flop findITerm SI]
    set flop [$previous getInst]
    set loads [input_loads [$previous getNet]]
    set buffered [lsearch -glob [lmap load $loads {[[$load getInst] getMaster] getName}] BUF*]
    set from_port [[[$flop findITerm D] getNet] getBTerms]
    if {[llength $loads] <= 3 && $buffered < 0 && $next_input in $loads && ![llength $from_port]} {
      lassign [pin_center $previous] x y
      set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $flop $next_input]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    utl::warn FLW 985 "scan chain $chain ends on [$last getName], no flop to trade"
    continue
  }

  # The chosen flop leaves its place and follows the last one.
  lassign $best flop next_input
  set scan_input [$flop findITerm SI]
  set before [$scan_input getNet]
  $next_input disconnect
  $next_input connect $before
  $scan_input disconnect
  $scan_input connect [[$last findITerm QN] getNet]

  # The port's old branch goes, back to the first buffer that feeds more.
  set net [$port getNet]
  $port disconnect
  while {![llength [input_loads $net]] && ![llength [$net getBTerms]]} {
    set driver [chain_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set input_net [[[$driver getInst] findITerm A] getNet]
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
    set net $input_net
  }
  set port_net [odb::dbNet_create $block "scan_out_end_$chain"]
  $port connect $port_net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_OUT_BUFFER)] "scan_out_end_buffer_$chain"]
  $buffer setLocation {*}[$flop getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$flop findITerm QN] getNet]
  [$buffer findITerm Y] connect $port_net
  utl::info FLW 984 "scan chain $chain ends on [$flop getName] in place of [$last getName]"
}
global_connect
detailed_placement

source $::env(FLOW_SCRIPTS_DIR)/scan_reorder.tcl

# -----------------------------------------------------------------------------
# Constraints and repair
# -----------------------------------------------------------------------------

# Port budgets count from the mean register clock arrival once the tree is
# built, so the constraints are read again.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The boundary paths and the input ports take about 11,000 hold buffers
# (run t13), over the repair's default cap of a fifth of the cells
# (RSZ-0060). Every register pair across the boundary diverges at the clock
# port, so 5% OCV on about 1.9 ns of unshared clock path costs about 95 ps
# of hold on paths with a single wire.
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
