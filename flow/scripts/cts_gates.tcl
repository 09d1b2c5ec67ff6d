# -----------------------------------------------------------------------------
# cts_gates.tcl
# Clock gates clocked so that the registers behind them meet the free ones
# -----------------------------------------------------------------------------

# The tree builder treats a clock gate as one sink and builds the gate's own
# subtree after it, so the registers behind a gate are clocked later than the
# free-running registers by about that subtree's delay. On the routed top of
# run t17 the landing buffers' gates were up to 38 ps late at SS, and hold
# repair put some 7,000 buffers on the paths from free registers into them.
# Each gate's clock input is moved to a net of the free tree whose arrival
# takes the gated registers' mean to the free registers' mean; a gate that is
# early gets delay buffers ahead of its clock input. Sourced after
# cts_clocks.tcl, whose procedures it uses.

proc is_clock_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

# The registers behind a gate: through its buffers, never through another
# gate
proc gate_sinks {gate} {
  set sinks {}
  set frontier [list [[$gate findITerm GCLK] getNet]]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]]} {
        lappend frontier [[$inst findITerm Y] getNet]
      } elseif {[$master isSequential] && ![is_clock_gate $inst]} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# The free tree of a clock: nets reached from its port through buffers,
# the blocks' feed aside
proc free_tree {clock} {
  set block [ord::get_db_block]
  set nets {}
  set frontier [list [[$block findBTerm $clock] getNet]]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {$net eq "NULL" || $net in $nets} continue
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^clock_(trunk|split|tap|feed)_} [$inst getName]]} continue
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend frontier [[$inst findITerm Y] getNet]
      }
    }
  }
  return $nets
}

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [arrival $iterm]}]
  }
  expr {[llength $iterms] ? $sum / [llength $iterms] : 0.0}
}

proc balance_gates {clock} {
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if {![is_clock_gate $inst]} continue
    set sinks [gate_sinks $inst]
    if {![llength $sinks]} continue
    lappend gates [list $inst $sinks]
  }
  set free_nets [free_tree $clock]
  set free {}
  foreach net $free_nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential] && ![is_clock_gate $inst] && ![[$inst getMaster] isBlock]} {
        lappend free $iterm
      }
    }
  }
  set gates [lmap entry $gates {
    if {[[[lindex $entry 0] findITerm CLK] getNet] ni $free_nets} continue
    set entry
  }]

  estimate_parasitics -placement
  set sources {}
  foreach net $free_nets {
    set source [net_source $net]
    if {$source eq ""} continue
    lassign $source box net_arrival
    lappend sources [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  set moved 0
  set delayed 0
  for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set reference [mean_arrival $free]
    set ::sources {}
    foreach source $sources {
      lassign $source net x y
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
      }
      set at [expr {$driver eq "" ? 0.0 : [arrival $driver]}]
      lappend ::sources [list $net $x $y $at]
    }
    set worst 0.0
    set changes 0
    foreach entry $gates {
      lassign $entry gate sinks
      set late [expr {[mean_arrival $sinks] - $reference}]
      set worst [expr {max($worst, abs($late))}]
      if {abs($late) <= $::env(CTS_GATE_TOLERANCE)} continue
      set input [$gate findITerm CLK]
      if {$late > 0} {
        lassign [pin_center $input] x y
        set wanted [expr {[arrival $input] - $late}]
        set net [pick_source $x $y $wanted]
        if {$net ne [$input getNet]} {
          $input disconnect
          $input connect $net
          incr moved
          incr changes
        }
      } else {
        incr delayed [delay_group [$input getNet] [list $input] "[$gate getName]_gate" \
          [expr {[arrival $input] - $late}] [list arrival $input]]
        incr changes
      }
    }
    utl::info FLW 990 [format "clock gates, round %d: free registers at %.1f ps, worst gate %.1f ps off, %d changed" \
      $round $reference $worst $changes]
    if {!$changes} break
  }
  estimate_parasitics -placement
  set reference [mean_arrival $free]
  foreach entry $gates {
    lassign $entry gate sinks
    utl::info FLW 991 [format "%s: %d registers, %.1f ps from the free registers" [$gate getName] \
      [llength $sinks] [expr {[mean_arrival $sinks] - $reference}]]
  }
  utl::info FLW 992 "clock gates: $moved inputs moved, $delayed delay buffers"
}

balance_gates core_clk
global_connect
detailed_placement
