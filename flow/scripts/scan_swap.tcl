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

# Tie cells that only held the test enables low are left without loads
foreach inst [$block getInsts] {
  if {![string match TIELO* [[$inst getMaster] getName]]} continue
  set tie_net [[$inst findITerm L] getNet]
  if {$tie_net eq "NULL" || [llength [$tie_net getITerms]] <= 1} {
    odb::dbInst_destroy $inst
  }
}

utl::info FLW 922 "scan swap: $swapped flops, $gates clock gates on scan_en"

set remaining [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
if {$remaining} {
  utl::error FLW 923 "$remaining flops left without scan"
}
