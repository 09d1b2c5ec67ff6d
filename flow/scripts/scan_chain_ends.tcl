# -----------------------------------------------------------------------------
# scan_chain_ends.tcl
# Chain ends moved off loaded flops
# -----------------------------------------------------------------------------

set block [ord::get_db_block]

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
      lassign [clock_plan::center $previous] x y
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

