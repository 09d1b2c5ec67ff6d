# -----------------------------------------------------------------------------
# clock_plan.tcl
# Procedures of the top's planned clock distribution
# -----------------------------------------------------------------------------

# The groups, taps and chains are found again in each session by their names:
# clock_tap_<k> beside slice k, clock_chain_<group>_<n> in each chain and the
# group's root net clock_group_<group>. Hook scripts are sourced inside a
# procedure, so shared state lives in the namespace.
namespace eval clock_plan {
  variable slices {}
  variable serial 0
  variable stage cts
}

# -----------------------------------------------------------------------------
# Buffers and lines
# -----------------------------------------------------------------------------

# A net named as an instance breaks the parasitics' name map: the SPEF
# reader takes the net's nodes for that instance's pins and drops the net's
# wire. Each buffer's output net therefore gets a name of its own.
proc clock_plan::buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Buffers at most pitch apart from (x0, y0) to a last one at (x1, y1); the
# net after the last buffer is returned.
proc clock_plan::line {name master x0 y0 x1 y1 pitch input_net} {
  set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil(double($distance) / $pitch)))}]
  set net $input_net
  for {set i 1} {$i <= $count} {incr i} {
    set fraction [expr {double($i) / $count}]
    set buffer [buffer "${name}_$i" $master [expr {$x0 + ($x1 - $x0) * $fraction}] \
      [expr {$y0 + ($y1 - $y0) * $fraction}] $net]
    set net [[$buffer findITerm Y] getNet]
  }
  return $net
}

proc clock_plan::center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# -----------------------------------------------------------------------------
# Arrivals
# -----------------------------------------------------------------------------

proc clock_plan::pin {iterm} {
  sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Rising clock arrival at one corner in ps, midway between early and late,
# as sign-off takes the mean register arrival
proc clock_plan::arrival {iterm corner} {
  set pin [pin $iterm]
  sta::pin_property $pin arrival_max_rise
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [$path tag] 1] eq $corner} {
        lappend times [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    return 0.0
  }
  expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}
}

proc clock_plan::mean {iterms corner} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [arrival $iterm $corner]}]
  }
  expr {[llength $iterms] ? $sum / [llength $iterms] : 0.0}
}

proc clock_plan::spread {iterms corner} {
  set times [lmap iterm $iterms {arrival $iterm $corner}]
  list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

# -----------------------------------------------------------------------------
# Groups
# -----------------------------------------------------------------------------

# The unit of a core_clk sink by its instance name, which keeps the
# netlist's escaped brackets
proc clock_plan::unit_of {name} {
  if {[regexp {^g_feeder\\?\[(\d)\\?\]\.} $name -> k]} {
    return feeder$k
  }
  if {[regexp {^u_merge/g_landing\\?\[(\d)\\?\]\.} $name -> k]} {
    return landing$k
  }
  if {[regexp {^ingress_(data|user|valid)} $name]} {
    return ingress
  }
  return centre
}

# The group whose chain clocks a pin: up the tree to a group's root net, or
# for a gate, the chain buffer that drives its clock input
proc clock_plan::group_of {iterm} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [$iterm getNet]
    if {[regexp {^clock_group_([a-z]+\d*)} [$net getName] -> group]} {
      return $group
    }
    set output [driver $net]
    if {$output eq ""} {
      return ""
    }
    set inst [$output getInst]
    if {[regexp {^clock_chain_([a-z]+\d*)_} [$inst getName] -> group]} {
      return $group
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm CLK]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Clock pins of each group's registers: free ones by group, gated ones by
# gate, and the gates by group. Called once the tree is built.
proc clock_plan::collect {} {
  variable free {}
  variable gated {}
  variable gates {}
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF|ICG)} $master]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    set group [group_of $clock]
    if {$group eq ""} {
      utl::warn FLW 1004 "[$inst getName] is clocked by no group"
      continue
    }
    if {[string match ICG* $master]} {
      dict lappend gates $group $inst
      continue
    }
    set gate [gate_of $clock]
    if {$gate ne ""} {
      dict lappend gated [$gate getName] $clock
    } else {
      dict lappend free $group $clock
    }
  }
}

# The clock gate ahead of a register's clock pin, through buffers
proc clock_plan::gate_of {iterm} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return $driver
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return ""
    }
    set iterm [$driver findITerm A]
  }
  return ""
}

# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------

# A chain node's arrival: at the next chain buffer's input, or at the
# driver of the group's root
proc clock_plan::node_arrival {net corner} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match clock_chain_* [[$iterm getInst] getName]]} {
      return [arrival $iterm $corner]
    }
  }
  arrival [driver $net] $corner
}

proc clock_plan::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The nets of a chain from its head to the group's root net, and the chain's
# buffers
proc clock_plan::chain {group} {
  set block [ord::get_db_block]
  set root [$block findNet "clock_group_$group"]
  set nets [list $root]
  set buffers {}
  set net $root
  while {1} {
    set output [driver $net]
    if {$output eq ""} break
    set driver [$output getInst]
    if {![string match "clock_chain_${group}_*" [$driver getName]]} break
    set buffers [linsert $buffers 0 $driver]
    set net [[$driver findITerm A] getNet]
    set nets [linsert $nets 0 $net]
  }
  list $nets $buffers
}

# One more buffer at the chain's head
proc clock_plan::lengthen {group} {
  variable serial
  variable stage
  lassign [chain $group] nets buffers
  set head [lindex $nets 0]
  set first [lindex $buffers 0]
  set input [$first findITerm A]
  lassign [$first getLocation] x y
  incr serial
  set buffer [buffer "clock_chain_${group}_${stage}_$serial" $::env(MACRO_CLOCK_BUFFER) $x $y $head]
  $input disconnect
  $input connect [[$buffer findITerm Y] getNet]
}

# One buffer less at the chain's head: its loads move to the head net.
proc clock_plan::shorten {group} {
  lassign [chain $group] nets buffers
  if {[llength $buffers] < 2} {
    return 0
  }
  set first [lindex $buffers 0]
  set head [lindex $nets 0]
  set output [[$first findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $head
    }
  }
  odb::dbInst_destroy $first
  odb::dbNet_destroy $output
  return 1
}

# -----------------------------------------------------------------------------
# Gate feeds
# -----------------------------------------------------------------------------

# Each gate of a group moves to the chain node whose arrival puts its
# registers' mean nearest the group's free registers. A gate still early on
# the group's root gets delay buffers of its own after the root, and a gate
# whose feed the tree builder buffered is joined to the node directly.
proc clock_plan::feed_gates {group target corner} {
  variable gates
  variable gated
  variable serial
  variable stage
  if {![dict exists $gates $group]} {
    return 0
  }
  lassign [chain $group] nets
  set node_times [lmap net $nets {node_arrival $net $corner}]
  set step [step $group $corner]
  set moved 0
  foreach gate [dict get $gates $group] {
    if {![dict exists $gated [$gate getName]]} continue
    set clock [$gate findITerm CLK]
    set now [mean [dict get $gated [$gate getName]] $corner]
    set node [node_of $clock $nets]
    if {$node eq ""} continue
    lassign $node index feed_time delays
    set best $index
    set best_miss [expr {abs($now - $target)}]
    set i 0
    foreach net $nets time $node_times {
      set miss [expr {abs($now - $feed_time + $time - $target)}]
      if {$i > 0 && $miss < $best_miss - 2.0} {
        set best $i
        set best_miss $miss
      }
      incr i
    }
    set early [expr {$target - ($now - $feed_time + [lindex $node_times $best])}]
    set source [lindex $nets $best]
    set count [expr {$best == [llength $nets] - 1 ? max(0, $delays + int(round($early / $step))) : 0}]
    if {$best == $index && $count == $delays} continue
    if {$count > 0} {
      lassign [$gate getLocation] x y
      for {set k 0} {$k < $count} {incr k} {
        incr serial
        set buffer [buffer "clock_gate_delay_${stage}_$serial" $::env(MACRO_CLOCK_BUFFER) $x $y $source]
        set source [[$buffer findITerm Y] getNet]
      }
    }
    if {[$clock getNet] ne $source} {
      set old [$clock getNet]
      $clock disconnect
      $clock connect $source
      drop_unloaded $old
      incr moved
    }
  }
  return $moved
}

# The chain node that feeds a pin through buffers, the node's arrival, and
# the gate's own delay buffers on the way
proc clock_plan::node_of {iterm nets} {
  set delays 0
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [$iterm getNet]
    set index [lsearch -exact $nets $net]
    if {$index >= 0} {
      return [list $index [node_arrival $net slow] $delays]
    }
    set output [driver $net]
    if {$output eq ""} {
      return ""
    }
    if {[string match clock_gate_delay_* [[$output getInst] getName]]} {
      incr delays
    }
    set iterm [[$output getInst] findITerm A]
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Buffers left without loads, back toward the chain
proc clock_plan::drop_unloaded {net} {
  while {1} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    set output [driver $net]
    if {$output eq "" || [string match clock_chain_* [[$output getInst] getName]]} {
      return
    }
    set inst [$output getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

proc clock_plan::report {stage} {
  variable free
  variable gated
  variable gates
  variable slices
  foreach corner {slow fast} {
    set pins {}
    foreach k [dict keys $slices] {
      dict set pins $k [arrival [dict get $slices $k] $corner]
    }
    set centre_pins {}
    foreach group [dict keys $free] {
      if {[string match centre* $group]} {
        lappend centre_pins {*}[dict get $free $group]
      }
    }
    set centre [mean $centre_pins $corner]
    foreach group [lsort [dict keys $free]] {
      set iterms [dict get $free $group]
      lassign [spread $iterms $corner] low high
      set line [format "%s %s %-8s free %5d mean %6.1f range %6.1f to %6.1f" $stage $corner $group \
        [llength $iterms] [mean $iterms $corner] $low $high]
      if {[regexp {^(slice|landing)(\d)$} $group -> kind k]} {
        append line [format "  pin %6.1f lead %6.1f" [dict get $pins $k] \
          [expr {[mean $iterms $corner] - [dict get $pins $k]}]]
      } else {
        append line [format "  against centre %+6.1f" [expr {[mean $iterms $corner] - $centre}]]
      }
      utl::info FLW 1001 $line
      if {![dict exists $gates $group]} continue
      set worst 0.0
      set worst_gate ""
      foreach gate [dict get $gates $group] {
        if {![dict exists $gated [$gate getName]]} continue
        set offset [expr {[mean [dict get $gated [$gate getName]] $corner] - [mean $iterms $corner]}]
        if {abs($offset) > abs($worst)} {
          set worst $offset
          set worst_gate [$gate getName]
        }
      }
      utl::info FLW 1002 [format "%s %s %-8s %d gates, worst %+6.1f ps from the free registers (%s)" $stage $corner \
        $group [llength [dict get $gates $group]] $worst $worst_gate]
    }
  }
}

# -----------------------------------------------------------------------------
# Balance
# -----------------------------------------------------------------------------

# Chains lengthened or shortened at their heads until each slice group leads
# its slice's pin by CTS_PLAN_LEAD at SS, the centre and axil_clk meet the
# slice groups' mean and the ingress leads the centre by
# CTS_PLAN_INGRESS_LEAD; then the gate feeds. update is run after each round
# of edits.
proc clock_plan::step {group corner} {
  lassign [chain $group] nets buffers
  set head [node_arrival [lindex $nets 0] $corner]
  set root [node_arrival [lindex $nets end] $corner]
  expr {max(5.0, ($root - $head) / max(1, [llength $buffers]))}
}

proc clock_plan::adjust {group now target} {
  set step [step $group slow]
  set count [expr {int(round(($target - $now) / $step))}]
  set count [expr {max(-6, min(6, $count))}]
  for {set i 0} {$i < $count} {incr i} {
    lengthen $group
  }
  for {set i 0} {$i < -$count} {incr i} {
    shorten $group
  }
  return [expr {abs($count)}]
}

# Taps that lead the latest tap by more than a buffer get delay buffers
# ahead of them, so that every slice's pin, and every group with it, is
# clocked together.
proc clock_plan::equalize_taps {} {
  variable slices
  variable serial
  variable stage
  set times {}
  dict for {k iterm} $slices {
    dict set times $k [arrival $iterm slow]
  }
  set latest [tcl::mathfunc::max {*}[dict values $times]]
  set step 20.0
  set added 0
  dict for {k iterm} $slices {
    set count [expr {int(floor(([dict get $times $k] - $latest) / -$step + 0.25))}]
    if {$count < 1} continue
    set tap [[driver [$iterm getNet]] getInst]
    set input [$tap findITerm A]
    set source [$input getNet]
    lassign [$tap getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
      incr serial
      set buffer [buffer "clock_tap_delay_${stage}_$serial" $::env(MACRO_CLOCK_BUFFER) $x $y $source]
      set source [[$buffer findITerm Y] getNet]
    }
    $input disconnect
    $input connect $source
    incr added $count
  }
  return $added
}

proc clock_plan::balance {stage update rounds} {
  variable free
  variable slices
  variable gates
  set lead $::env(CTS_PLAN_LEAD)
  set added [equalize_taps]
  if {$added} {
    eval $update
  }
  utl::info FLW 1005 "$stage balance: $added delay buffers ahead of early taps"
  for {set round 0} {$round < $rounds} {incr round} {
    set changed 0
    set sum 0.0
    foreach k [dict keys $slices] {
      set pin [arrival [dict get $slices $k] slow]
      foreach group [list slice$k landing$k] {
        set group_mean [mean [dict get $free $group] slow]
        set sum [expr {$sum + $group_mean}]
        incr changed [adjust $group [expr {$group_mean - $pin}] $lead]
      }
    }
    set target [expr {$sum / (2 * [dict size $slices])}]
    foreach group [dict keys $free] {
      if {[regexp {^(centre\d|axil)$} $group]} {
        incr changed [adjust $group [mean [dict get $free $group] slow] $target]
      } elseif {[regexp {^ingress\d$} $group]} {
        incr changed [adjust $group [mean [dict get $free $group] slow] \
          [expr {$target - $::env(CTS_PLAN_INGRESS_LEAD)}]]
      }
    }
    if {$changed} {
      eval $update
    }
    set moved 0
    foreach group [dict keys $gates] {
      incr moved [feed_gates $group [mean [dict get $free $group] slow] slow]
    }
    if {$moved} {
      eval $update
    }
    utl::info FLW 1003 [format "%s balance, round %d: %d chain buffers changed, %d gates moved, slice groups at %.1f ps" \
      $stage $round $changed $moved $target]
    if {!$changed && !$moved} break
  }
}

proc clock_plan::find_slices {} {
  variable slices {}
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    regexp {(\d+)$} [$inst getName] -> k
    dict set slices $k [$inst findITerm core_clk]
  }
}
