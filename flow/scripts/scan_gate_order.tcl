# -----------------------------------------------------------------------------
# scan_gate_order.tcl
# Scan chains regrouped by clock gate after the leaf order
# -----------------------------------------------------------------------------

# The landing buffers' entries are placed interleaved by bit, so a chain
# stitched by placement steps between the subtrees of their eight gates at
# nearly every flop, and the leaf order of scan_reorder.tcl keeps many of
# those steps. Each is a hold check across two gated
# subtrees. Each chain's flops are grouped here by the gate, or for free
# registers by the group, that clocks them, in order of first appearance; the
# last flop stays last.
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

  set last [lindex $flops end]
  set groups {}
  set previous ""
  foreach inst [lrange $flops 0 end-1] {
    set clock [$inst findITerm CLK]
    set gate [clock_plan::gate_of $clock]
    set key [expr {$gate ne "" ? [$gate getName] : [clock_plan::group_of $clock]}]
    if {$key ne $previous} {
      incr steps_before
    }
    set previous $key
    dict lappend groups $key $inst
  }
  incr steps_after [dict size $groups]
  set ordered [concat {*}[dict values $groups] [list $last]]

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
utl::info FLW 1006 "scan gate order: $moved scan inputs moved, gate changes $steps_before before, $steps_after after"
