# -----------------------------------------------------------------------------
# scan_stitch.tcl
# Stitch scan chains by placement, one clock domain a chain
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set db [ord::get_db]

# The driver of a net
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A tie cell and its net once nothing reads them
proc remove_unloaded_tie {net} {
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} return
  set driver [lindex [$net getITerms] 0]
  if {![string match TIE* [[[$driver getInst] getMaster] getName]]} return
  odb::dbInst_destroy [$driver getInst]
  odb::dbNet_destroy $net
}

# The clock port behind a flop's clock pin, through the tree and the gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 1000} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set source [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set input [$inst findITerm $source]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# The net a signal reaches past the buffers that timing repair put on it
proc through_buffers {net} {
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm Y] getNet]
  }
}

# -----------------------------------------------------------------------------
# Flops by clock domain
# -----------------------------------------------------------------------------

# First stages of a reset pipeline may not end a chain.
set reset_stages {}
foreach reset {core_rst_n axil_rst_n} {
  if {[$block findBTerm $reset] eq "NULL"} continue
  foreach iterm [[through_buffers [[$block findBTerm $reset] getNet]] getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "D"} {
      lappend reset_stages [[$iterm getInst] getName]
    }
  }
}

set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    utl::error FLW 930 "no clock port behind [$inst getName]"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $root [list $x $y $inst]
}

# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------

# SCAN_CHAIN_CLOCKS names the clock port of each chain in order. Without
# it, chains are split between domains by flop count, at least one each.
set chain_count $::env(SCAN_CHAINS)
set roots [lsort [dict keys $domains]]
if {[info exists ::env(SCAN_CHAIN_CLOCKS)]} {
  set chain_clocks $::env(SCAN_CHAIN_CLOCKS)
  if {[llength $chain_clocks] != $chain_count} {
    utl::error FLW 935 "SCAN_CHAIN_CLOCKS names [llength $chain_clocks] chains, not $chain_count"
  }
  foreach root $roots {
    if {$root ni $chain_clocks} {
      utl::error FLW 936 "no chain for the flops of $root"
    }
  }
} else {
  set total 0
  dict for {root flops} $domains {
    incr total [llength $flops]
  }
  set shares {}
  foreach root $roots {
    dict set shares $root [expr {max(1, round(double($chain_count) * [llength [dict get $domains $root]] / $total))}]
  }
  set largest [lindex $roots 0]
  foreach root $roots {
    if {[llength [dict get $domains $root]] > [llength [dict get $domains $largest]]} {
      set largest $root
    }
  }
  set assigned 0
  dict for {root share} $shares {
    incr assigned $share
  }
  dict incr shares $largest [expr {$chain_count - $assigned}]
  set chain_clocks {}
  foreach root $roots {
    lappend chain_clocks {*}[lrepeat [dict get $shares $root] $root]
  }
}

# Flops of a domain are cut into strips of equal count. In the default
# order the strips are vertical and each is walked in 10 um bands of rows,
# alternating direction. With SCAN_CHAIN_ORDER = lanes the strips are
# horizontal and each is walked from east to west in 10 um columns, so that
# every chain ends near the scan ports on the west edge.
set band [ord::microns_to_dbu 10.0]
set lanes [expr {[info exists ::env(SCAN_CHAIN_ORDER)] && $::env(SCAN_CHAIN_ORDER) eq "lanes"}]
set east [lindex [[$block getCoreArea] ur] 0]
set chains {}
foreach root $roots {
  set numbers [lsearch -all -exact $chain_clocks $root]
  set share [llength $numbers]
  set flops [lsort -integer -index [expr {$lanes ? 1 : 0}] [dict get $domains $root]]
  set size [expr {int(ceil(double([llength $flops]) / $share))}]
  for {set part 0} {$part < $share} {incr part} {
    set chain [lindex $numbers $part]
    set strip [lrange $flops [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
    set keyed {}
    foreach flop $strip {
      lassign $flop x y inst
      if {$lanes} {
        set column [expr {($east - $x) / $band}]
        lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
      } else {
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
      }
    }
    set ordered [lmap flop [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $flop 2}]

    # Swap a reset stage off the chain's end.
    set last [expr {[llength $ordered] - 1}]
    for {set i $last} {$i > 0} {incr i -1} {
      if {[[lindex $ordered $i] getName] ni $reset_stages} break
    }
    if {$i != $last} {
      set end [lindex $ordered $last]
      lset ordered $last [lindex $ordered $i]
      lset ordered $i $end
    }
    dict set chains $chain $ordered
  }
}

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------

# A chain without a hardened block runs from its scan_in port through its
# flops to the scan_out port, which the RTL ties low. Where the RTL ties
# scan_in to a block's chain, that tie stays, and the flops follow the last
# block of the chain, ahead of the scan_out port.

# The scan input of a hardened block that a net reaches past buffers
proc block_scan_input {net} {
  foreach iterm [[through_buffers $net] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      return $iterm
    }
  }
  return NULL
}

dict for {chain flops} $chains {
  set head [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set block_input [block_scan_input $head]
  if {$block_input eq "NULL"} {
    foreach iterm [[through_buffers $head] getITerms] {
      if {[$iterm isInputSignal]} {
        utl::error FLW 933 "scan_in\[$chain\] already feeds [[$iterm getInst] getName]"
      }
    }
  }

  # Through the blocks' own chains
  set blocks {}
  while {$block_input ne "NULL"} {
    set inst [$block_input getInst]
    if {[lindex $blocks end] ne [$inst getName]} {
      lappend blocks [$inst getName]
    }
    set pin [string map {scan_in scan_out} [[$block_input getMTerm] getName]]
    set head [[$inst findITerm $pin] getNet]
    set block_input [block_scan_input $head]
  }

  # Back from the port through its buffers to the tie or the last block
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$port getNet]
  set buffer_input NULL
  set driver [driver_of $old_net]
  while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer_input [[$driver getInst] findITerm A]
    set old_net [$buffer_input getNet]
    set driver [driver_of $old_net]
  }
  if {[llength $blocks]} {
    if {$old_net ne $head} {
      utl::error FLW 937 "scan_out\[$chain\] is not fed by the chain of [lindex $blocks end]"
    }
  } elseif {$driver ne "NULL" && ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 934 "scan_out\[$chain\] is driven by [[$driver getInst] getName]"
  }
  if {$buffer_input ne "NULL"} {
    $buffer_input disconnect
  } else {
    $port disconnect
  }

  set previous $head
  foreach inst $flops {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  if {$buffer_input ne "NULL"} {
    $buffer_input connect $previous
  } else {
    set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
    $port connect $port_net
    set buffer [odb::dbInst_create $block [$db findMaster $::env(SCAN_OUT_BUFFER)] "scan_out_buffer_$chain"]
    $buffer setLocation {*}[[lindex $flops end] getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
  }
  if {![llength $blocks]} {
    remove_unloaded_tie $old_net
  }
  utl::info FLW 932 "scan chain $chain: [join [concat $blocks [list "[llength $flops] flops"]] {, then }]"
}

# Port buffers added here need their supplies.
global_connect
