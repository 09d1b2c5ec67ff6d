# -----------------------------------------------------------------------------
# scan_swap.tcl
# Swap flops for SDFH scan flops, check clock-gate test enables
# -----------------------------------------------------------------------------

# ASAP7 has no scan flop with a reset and scan_replace refuses the library,
# so each DFFHQN is rebuilt as the SDFH of the same drive and threshold.
# Scan input starts on the flop's own output and is stitched after
# global placement.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 920 "scan_en has no net"
}

# -----------------------------------------------------------------------------
# Flops
# -----------------------------------------------------------------------------

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive threshold]} continue

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${threshold}]
  if {$scan_master eq "NULL"} {
    utl::error FLW 921 "no scan flop for $master_name"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  set module [$inst getModule]

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  if {$module ne "NULL" && $module ne [$block getTopModule]} {
    $module addInst $scan_inst
  }
  $scan_inst setLocation {*}$location
  $scan_inst setPlacementStatus $status

  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  incr swapped
}

# -----------------------------------------------------------------------------
# Clock gates
# -----------------------------------------------------------------------------

# A gate whose enable synthesis reduced to a constant 1 is always open, and
# OpenSTA passes no clock edge through an ICG with ENA held high, which leaves
# its registers untimed. Such a gate is removed and its loads take its clock.
set open_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set enable_net [[$inst findITerm ENA] getNet]
  if {$enable_net eq "NULL"} continue
  set tied_high 0
  foreach iterm [$enable_net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIEHI* [[[$iterm getInst] getMaster] getName]]} {
      set tied_high 1
    }
  }
  if {!$tied_high} continue
  set clock_net [[$inst findITerm CLK] getNet]
  set gated_net [[$inst findITerm GCLK] getNet]
  foreach iterm [$gated_net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $clock_net
  }
  odb::dbInst_destroy $inst
  if {[llength [$gated_net getITerms]] == 0 && [llength [$gated_net getBTerms]] == 0} {
    odb::dbNet_destroy $gated_net
  }
  incr open_gates
}

# Synthesis ties the gates' test enable low. Moving it to scan_en opens every
# gated branch in shift mode.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr gates
}

# Tie cells that only held the gates' pins are left without loads
foreach inst [$block getInsts] {
  set tie_master [[$inst getMaster] getName]
  if {[string match TIELO* $tie_master]} {
    set tie_net [[$inst findITerm L] getNet]
  } elseif {[string match TIEHI* $tie_master]} {
    set tie_net [[$inst findITerm H] getNet]
  } else {
    continue
  }
  if {$tie_net eq "NULL" || [llength [$tie_net getITerms]] <= 1} {
    odb::dbInst_destroy $inst
    if {$tie_net ne "NULL"} {
      odb::dbNet_destroy $tie_net
    }
  }
}

utl::info FLW 922 "scan swap: $swapped flops, $gates clock gates on scan_en, $open_gates open gates removed"

set remaining [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
if {$remaining} {
  utl::error FLW 923 "$remaining flops left without scan"
}
