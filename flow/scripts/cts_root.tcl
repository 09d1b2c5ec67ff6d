# -----------------------------------------------------------------------------
# cts_root.tcl
# The register tree rooted on the blocks' trunk
# -----------------------------------------------------------------------------

# In the top of record the register tree and the blocks' trunk part at the
# clock port, so a path between a top register and a slice shares no clock
# path, and 5% derates early and late on both whole clock paths cost it about
# 95 ps of hold at SS. Here the register tree's root chain is fed from the
# trunk's end at the middle of the row, where the blocks' split tree starts,
# and as many of its delay buffers are taken out as the trunk's delay makes
# up, so that the registers keep their arrival and the blocks their lead.
# Every top register then shares the trunk with every slice. Sourced after
# cts_feed.tcl's balancing, whose procedures it uses.

proc output_loads {inst} {
  set loads {}
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc root_on_trunk {clock block_iterms} {
  set block [ord::get_db_block]

  # The trunk's end: the output of its last buffer
  set last -1
  set trunk_end ""
  foreach inst [$block getInsts] {
    if {[regexp {^clock_trunk_([0-9]+)$} [$inst getName] -> index] && $index > $last} {
      set last $index
      set trunk_end [[$inst findITerm Y] getNet]
    }
  }
  if {$trunk_end eq ""} {
    error "cts_root: no trunk"
  }
  lassign [pin_center [[$block findInst clock_trunk_$last] findITerm Y]] end_x end_y

  # The register tree's root chain: the port's loads other than the trunk's
  set port_net [[$block findBTerm $clock] getNet]
  set heads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && ![string match clock_trunk* [[$iterm getInst] getName]]} {
      lappend heads $iterm
    }
  }
  if {[llength $heads] != 1} {
    error "cts_root: expected one root chain on $clock, found [llength $heads] loads"
  }
  set head [lindex $heads 0]
  set before [mean_register_arrival $clock]
  set blocks_before [mean_block_arrival $block_iterms]

  # The chain's delay buffers, from the port down, while each drives one
  # delay buffer
  set chain {}
  set inst [$head getInst]
  while {[string match *delay_buffer* [$inst getName]]} {
    lappend chain $inst
    set loads [output_loads $inst]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
  }
  utl::info FLW 993 [format "register root chain of %s: %d delay buffers, registers at %.1f ps" \
    $clock [llength $chain] $before]

  # Feed the chain from the trunk's end and move its buffers there
  $head disconnect
  $head connect $trunk_end
  foreach buffer $chain {
    $buffer setLocation $end_x $end_y
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement

  # Take buffers out from the head while the registers are late by more than
  # half a buffer's delay
  set removed 0
  for {set round 0} {$round < 20 && [llength $chain] > 1} {incr round} {
    set late [expr {[mean_register_arrival $clock] - $before}]
    set buffer [lindex $chain 0]
    set input [$buffer findITerm A]
    set output [$buffer findITerm Y]
    set step [expr {[arrival $output] - [arrival $input]}]
    if {$late < $step / 2.0} break
    set out_net [$output getNet]
    set loads [output_loads $buffer]
    $input disconnect
    $output disconnect
    foreach load $loads {
      $load disconnect
      $load connect $trunk_end
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $out_net
    set chain [lrange $chain 1 end]
    incr removed
    estimate_parasitics -placement
  }
  # Moving the chain off the port net changes the trunk's load, so the
  # blocks' lead is set again by delay buffers between the trunk's end and
  # the split tree, which the registers do not share.
  set lead $::env(CTS_BLOCK_LEAD)
  set split_heads {}
  foreach iterm [$trunk_end getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne [lindex $chain 0]} {
      lappend split_heads $iterm
    }
  }
  set lead_now [expr {[mean_register_arrival $clock] - [mean_block_arrival $block_iterms]}]
  set first_lead $lead_now
  set split_added 0
  set master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
  set split_input $trunk_end
  while {$split_added < 8} {
    set lead_now [expr {[mean_register_arrival $clock] - [mean_block_arrival $block_iterms]}]
    if {$split_added > 0} {
      set step [expr {($first_lead - $lead_now) / $split_added}]
    } else {
      set step 20.0
    }
    if {$lead_now - $lead < $step / 2.0} break
    # One buffer at the trunk's end, between it and the split tree, so that
    # both halves of the row see the same wire
    set buffer [odb::dbInst_create [ord::get_db_block] $master "clock_split_root_$split_added"]
    set net [odb::dbNet_create [ord::get_db_block] "clock_split_root_net_$split_added"]
    $net setSigType CLOCK
    foreach head $split_heads {
      $head disconnect
      $head connect $net
    }
    [$buffer findITerm A] connect $split_input
    [$buffer findITerm Y] connect $net
    $buffer setLocation $end_x $end_y
    $buffer setPlacementStatus PLACED
    set split_heads [list [$buffer findITerm A]]
    incr split_added
    global_connect
    detailed_placement
    estimate_parasitics -placement
  }
  set lead_now $first_lead
  utl::info FLW 996 [format "blocks' lead %.1f ps before the split's delay buffers, %d added" $lead_now $split_added]

  set late [expr {[mean_register_arrival $clock] - $before}]
  set added 0
  if {$late < -10.0} {
    set first [lindex $chain 0]
    set added [delay_group $trunk_end [list [$first findITerm A]] "${clock}_root" \
      [expr {[mean_register_arrival $clock] - $late}] [list mean_register_arrival $clock]]
  }
  utl::info FLW 994 [format "%s registers on the trunk's end: %d delay buffers out, %d in, registers at %.1f ps (were %.1f), blocks at %.1f ps (were %.1f)" \
    $clock $removed $added [mean_register_arrival $clock] $before [mean_block_arrival $block_iterms] $blocks_before]
}

root_on_trunk core_clk $block_iterms
global_connect
detailed_placement
estimate_parasitics -placement
foreach iterm $block_iterms {
  utl::info FLW 995 [format "%s/%s %.1f ps ahead of the registers" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [expr {[mean_register_arrival] - [arrival $iterm]}]]
}
