# -----------------------------------------------------------------------------
# scan_reorder.tcl
# Reorder scan chains by clock leaf after the tree
# -----------------------------------------------------------------------------

# Chains stitched by placement step between leaf nets of the tree at almost
# every flop, and each step is a hold check against the skew of two leaves.
# After the tree, each chain's flops are regrouped by leaf net, in the order
# in which the chain first reaches each leaf, so that most steps stay on one
# leaf. Every chain keeps its flops, its head and its last flop.
set block [ord::get_db_block]

proc scan_input_of {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
    if {[string match BUF* $master]} {
      set found [scan_input_of [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# The net after a hardened block's chain, where the flops of a top's chain
# begin
proc past_blocks {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
        set pin [string map {scan_in scan_out} [[$iterm getMTerm] getName]]
        set next [[[$iterm getInst] findITerm $pin] getNet]
      } elseif {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq ""} {
      return $net
    }
    set net $next
  }
  return $net
}

set moved 0
set steps_before 0
set steps_after 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set first [scan_input_of [past_blocks [[$block findBTerm "scan_in\[$chain\]"] getNet]]]
  if {$first eq ""} continue
  set head_net [$first getNet]

  set flops {}
  set iterm $first
  while {$iterm ne "" && [llength $flops] < 100000} {
    set inst [$iterm getInst]
    lappend flops $inst
    set iterm [scan_input_of [[$inst findITerm QN] getNet]]
  }

  # Leaf groups in order of first appearance; the last flop stays last.
  set last [lindex $flops end]
  set groups {}
  set order {}
  set previous_leaf ""
  foreach inst [lrange $flops 0 end-1] {
    set leaf [[$inst findITerm CLK] getNet]
    if {$leaf ne $previous_leaf} {
      incr steps_before
    }
    set previous_leaf $leaf
    if {![dict exists $groups $leaf]} {
      lappend order $leaf
    }
    dict lappend groups $leaf $inst
  }
  set ordered {}
  foreach leaf $order {
    lappend ordered {*}[dict get $groups $leaf]
  }
  incr steps_after [llength $order]
  lappend ordered $last

  set input_net $head_net
  foreach inst $ordered {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne $input_net} {
      $scan_input disconnect
      $scan_input connect $input_net
      incr moved
    }
    set input_net [[$inst findITerm QN] getNet]
  }
}
utl::info FLW 950 "scan reorder: $moved scan inputs moved, leaf changes $steps_before before, $steps_after after"

# Buffers that fed only a moved scan input
set removed 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [llength [$output getBTerms]]} continue
  set loads 0
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
}
utl::info FLW 951 "scan reorder: $removed unloaded buffers removed"
