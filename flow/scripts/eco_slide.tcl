# -----------------------------------------------------------------------------
# eco_slide.tcl
# Slide ECO on the repaired routed slice
# -----------------------------------------------------------------------------

# A session of its own on the final database of the eco variant, the slice
# of record. The patch adds cells and moves pins; only the new cells are
# placed, and only the nets whose pins changed lose their wires. The result
# is written as 6_1_fill of the running variant, for the stock final report
# and GDS.

# The base and eco variants' results are the inputs and must stay as they are.
if {$::env(FLOW_VARIANT) in {base eco}} {
  utl::error FLW 700 "the slide ECO is written as a variant of its own, set FLOW_VARIANT"
}

source [file join [file dirname [info script]] eco_common.tcl]

# ECO_PATCH_PROCS defines eco_add and eco_connect, ECO_PATCH calls them.
foreach name {ECO_PATCH_PROCS ECO_PATCH} {
  if {![env_var_exists_and_non_empty $name] || ![file exists $::env($name)]} {
    utl::error FLW 701 "$name must name an existing file"
  }
}

eco_load eco

set block  [ord::get_db_block]
set db     [ord::get_db]
set micron [$block getDbUnitsPerMicron]

set added_limit     300
set moved_limit_pct 2.0

# -----------------------------------------------------------------------------
# Extracted timing
# -----------------------------------------------------------------------------

# Timing comes from the eco variant's SPEF (see eco_common.tcl), and this
# layout is extracted only by the final report, once it has been written.
# The estimate of single nets further down crashes in a session whose
# estimator has never run (computeAverageCutResistance), so every net is
# estimated once before the SPEF replaces the estimates.
estimate_parasitics -placement
read_parasitics [file join $::env(RESULTS_DIR) .. eco 6_final.spef]
report_state 702 "slice of record"

# -----------------------------------------------------------------------------
# Slice of record
# -----------------------------------------------------------------------------

record_layout
set base_cells [dict size $places]

# -----------------------------------------------------------------------------
# Patch
# -----------------------------------------------------------------------------

global_route -start_incremental

source $::env(ECO_PATCH_PROCS)
source $::env(ECO_PATCH)

proc new_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_cell $inst] && ![dict exists $::places [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

set removed 0
dict for {name place} $places {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}

# -----------------------------------------------------------------------------
# New flip-flops as scan flip-flops
# -----------------------------------------------------------------------------

# Every new flip-flop becomes an SDFHx1 of its threshold. SDFHx1 has QN
# alone, so the patch writes its flops with QN (DFFHQNx1). The clock, scan
# enable and scan input are set further down, whatever the patch gave them.
set scan_pins {CLK D QN SE SI}
foreach inst [new_cells] {
  set master [$inst getMaster]
  if {![$master isSequential]} continue
  set name [$inst getName]
  if {![regexp {^(DFF|SDF)\w*_ASAP7_75t_(\w+)$} [$master getName] -> kind threshold]} {
    utl::error FLW 703 "$name: [$master getName] is no flip-flop, and the ECO adds no clock cell or latch"
  }
  set scan_master [$db findMaster SDFHx1_ASAP7_75t_$threshold]
  if {$master eq $scan_master} continue

  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set pin [[$iterm getMTerm] getName]
    if {$pin ni $scan_pins} {
      utl::error FLW 704 "$name: pin $pin of [$master getName] has no twin on SDFHx1"
    }
    dict set nets $pin $net
  }
  set module [$inst getModule]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  if {$module ne "NULL" && $module ne [$block getTopModule]} {
    $module addInst $inst
  }
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
}

set added [new_cells]
set flops {}
foreach inst $added {
  if {[[$inst getMaster] isSequential]} {
    lappend flops $inst
  }
}
if {[llength $added] > $added_limit} {
  utl::error FLW 705 "the patch adds [llength $added] cells, the limit is $added_limit"
}

# -----------------------------------------------------------------------------
# Placement near the connected pins
# -----------------------------------------------------------------------------

# Each new cell is placed at the mean of one point per net: the driver of a
# net that it reads, the centre of the loads of a net that it drives. Clock,
# scan enable and scan input do not count. A cell that reads only other new
# cells waits for a later pass.
proc pin_point {iterm} {
  set inst [$iterm getInst]
  if {![$inst isPlaced]} {
    return {}
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $x $y]
}

proc mean {points} {
  if {![llength $points]} {
    return {}
  }
  set sum_x 0
  set sum_y 0
  foreach point $points {
    lassign $point x y
    incr sum_x $x
    incr sum_y $y
  }
  list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}

proc net_point {net own_iterm} {
  if {[$own_iterm isOutputSignal]} {
    set points {}
    foreach iterm [$net getITerms] {
      if {$iterm ne $own_iterm && [llength [set point [pin_point $iterm]]]} {
        lappend points $point
      }
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if {$found} {
        lappend points [list $x $y]
      }
    }
    return [mean $points]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [pin_point $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      return [list $x $y]
    }
  }
  return {}
}

set core [$block getCoreArea]
set waiting $added
for {set pass 0} {$pass < 8 && [llength $waiting]} {incr pass} {
  set later {}
  set targets {}
  foreach inst $waiting {
    set points {}
    set broad {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      if {$inst in $flops && [[$iterm getMTerm] getName] in {CLK SE SI}} continue
      set point [net_point $net $iterm]
      if {![llength $point]} continue
      # The driver of a net read by more than ECO_PLACE_FANOUT pins says
      # little of where the cell belongs. On s12s the copy of rst_n that the
      # slide's arm_valid term reads has its loads at the slice's south
      # edge; the mean placed the term 85 um from its other pins, and the
      # routed patch missed setup by 221.6 ps through it.
      if {![$iterm isOutputSignal] && [llength [$net getITerms]] > [env_or ECO_PLACE_FANOUT 16]} {
        lappend broad $point
      } else {
        lappend points $point
      }
    }
    if {![llength $points]} {
      set points $broad
    }
    if {![llength $points]} {
      lappend later $inst
      continue
    }
    dict set targets $inst [mean $points]
  }
  dict for {inst point} $targets {
    lassign $point x y
    set master [$inst getMaster]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x - [$master getWidth] / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y - [$master getHeight] / 2))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  if {[llength $later] == [llength $waiting]} break
  set waiting $later
}
if {[llength $waiting]} {
  utl::error FLW 706 "no placed pin reaches [join [lmap inst $waiting {$inst getName}] {, }]"
}

# -----------------------------------------------------------------------------
# Clock, scan enable and chain of the new flip-flops
# -----------------------------------------------------------------------------

# The net above a clock net's buffers: the port's net, or a clock gate's
# output
proc clock_source {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

proc distance {inst x y} {
  lassign [$inst getLocation] inst_x inst_y
  expr {abs($inst_x - $x) + abs($inst_y - $y)}
}

# Scan flops of the slice of record with their leaf and its source
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [dict exists $places [$inst getName]]} {
    set leaf [[$inst findITerm CLK] getNet]
    lappend scan_flops [list $inst $leaf [clock_source $leaf]]
  }
}
set root_net [[$block findBTerm core_clk] getNet]

set spliced {}
set chain_ends {}
foreach flop $flops {
  set name [$flop getName]
  lassign [$flop getLocation] x y
  set clock [$flop findITerm CLK]
  set source [expr {[$clock getNet] eq "NULL" ? $root_net : [clock_source [$clock getNet]]}]

  # Nearest leaf of the same source, driven by a buffer of the tree; the new
  # flop hangs on it as one more sink, so no clock cell is added or moved.
  set leaf NULL
  set nearest ""
  set scan_enable NULL
  set nearest_any ""
  foreach entry $scan_flops {
    lassign $entry inst inst_leaf inst_source
    set d [distance $inst $x $y]
    if {$nearest_any eq "" || $d < $nearest_any} {
      set nearest_any $d
      set scan_enable [[$inst findITerm SE] getNet]
    }
    if {$inst_source ne $source || $inst_leaf eq $source} continue
    if {$nearest eq "" || $d < $nearest} {
      set nearest $d
      set leaf $inst_leaf
    }
  }
  if {$leaf eq "NULL"} {
    utl::error FLW 707 "$name: no leaf clock net below [$source getName]"
  }
  $clock connect $leaf
  [$flop findITerm SE] connect $scan_enable

  # The flop goes into the chain ahead of the nearest scan flop on its leaf,
  # or on its clock if the leaf has none in reach: that flop's scan input
  # moves to the new QN, and the new SI takes its old net.
  set next NULL
  set nearest ""
  foreach entry $scan_flops {
    lassign $entry inst inst_leaf inst_source
    if {$inst_source ne $source} continue
    set d [expr {[distance $inst $x $y] + ($inst_leaf eq $leaf ? 0 : 20 * $micron)}]
    if {$nearest eq "" || $d < $nearest} {
      set nearest $d
      set next $inst
    }
  }
  if {$next eq "NULL"} {
    utl::error FLW 708 "$name: no scan chain on its clock"
  }
  set output [$flop findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "${name}_scan"]
  }
  set next_input [$next findITerm SI]
  [$flop findITerm SI] connect [$next_input getNet]
  $next_input connect [$output getNet]
  lappend scan_flops [list $flop $leaf $source]
  lappend spliced "$name ahead of [$next getName] on [$leaf getName]"
  lappend chain_ends $flop $next
}
foreach line $spliced {
  utl::info FLW 709 "scan flop $line"
}

# -----------------------------------------------------------------------------
# Legalization of the new cells
# -----------------------------------------------------------------------------

# The legalizer takes fill cells for obstacles. Each new cell therefore gets
# the nearest stretch of abutting fill cells wide enough to hold it, and only
# the fill cells under it are taken out; every other fill cell keeps its place
# and name.
set rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  dict set rows $y [list $x [[$row getSite] getWidth] [$row getOrient]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set fill_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    set box [$inst getBBox]
    dict lappend fill_rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
dict for {y fills} $fill_rows {
  dict set fill_rows $y [lsort -integer -index 0 $fills]
}

proc fill_runs {y} {
  set runs {}
  set start ""
  foreach fill [dict get $::fill_rows $y] {
    lassign $fill x_min x_max
    if {$start ne "" && $x_min == $end} {
      set end $x_max
      continue
    }
    if {$start ne ""} {
      lappend runs [list $start $end]
    }
    set start $x_min
    set end $x_max
  }
  if {$start ne ""} {
    lappend runs [list $start $end]
  }
  return $runs
}

proc remove_fill {y x_min x_max} {
  set removed 0
  set kept {}
  foreach fill [dict get $::fill_rows $y] {
    lassign $fill fill_min fill_max inst
    if {$fill_max > $x_min && $fill_min < $x_max} {
      odb::dbInst_destroy $inst
      incr removed
    } else {
      lappend kept $fill
    }
  }
  dict set ::fill_rows $y $kept
  return $removed
}

set fill_removed 0
set core_height [expr {[$core yMax] - [$core yMin]}]
foreach inst $added {
  lassign [$inst getLocation] target_x target_y
  set width [[$inst getMaster] getWidth]
  set best ""
  for {set reach [expr {20 * $row_height}]} {$best eq "" && $reach < 2 * $core_height} {set reach [expr {2 * $reach}]} {
    dict for {y fills} $fill_rows {
      if {abs($y - $target_y) > $reach} continue
      lassign [dict get $rows $y] origin site
      foreach run [fill_runs $y] {
        lassign $run run_min run_max
        if {$run_max - $run_min < $width} continue
        set x [expr {max($run_min, min($run_max - $width, $target_x))}]
        set x [expr {$origin + ($x - $origin) / $site * $site}]
        if {$x < $run_min} {
          incr x $site
        }
        set cost [expr {abs($x - $target_x) + abs($y - $target_y)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $x $y]
        }
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 718 "no room for [$inst getName]"
  }
  lassign $best cost x y
  incr fill_removed [remove_fill $y $x [expr {$x + $width}]]
  $inst setOrient [lindex [dict get $rows $y] 2]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

check_placement -verbose

set moved 0
dict for {name place} $places {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [list {*}[$inst getLocation] [$inst getOrient]] ne $place} {
    incr moved
  }
}
set moved_pct [expr {100.0 * $moved / $base_cells}]
if {$moved_pct > $moved_limit_pct} {
  utl::error FLW 710 [format "%d cells moved, %.2f%% of %d, the limit is %.1f%%" $moved $moved_pct $base_cells $moved_limit_pct]
}

# -----------------------------------------------------------------------------
# Nets to route
# -----------------------------------------------------------------------------

# Nets of new and moved cells, and nets whose pins changed, lose their wires.
set touched [touched_nets]

# Threshold swaps
# The patch's gates lengthen paths from the context store through the
# decision (placed and estimated, the real patch missed setup by 24.1 ps at
# SS). Cells of the worst paths are swapped to their SLVT twins, which keep
# pins and blockages, so no wire changes for them.
estimate_nets $touched
report_state 719 "placed, new nets estimated"
set swaps [swap_worst_paths 10.0]
report_state 720 "after $swaps threshold swaps"

destroy_wires $touched
utl::info FLW 712 "[llength $added] cells added ([llength $flops] scan flops), $removed removed, $moved moved,\
$fill_removed fill cells taken out, [dict size $touched] nets to route"

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

finish_global_route
route_and_write eco_slide "the slide ECO" eco 713 714

# -----------------------------------------------------------------------------
# Timing and figures
# -----------------------------------------------------------------------------

# Unchanged nets keep the eco variant's extracted parasitics. The new and
# rerouted nets are estimated from their placement, so these figures are
# estimates until the final report's extraction.
estimate_nets $touched
report_state 715 "after the slide ECO, [dict size $touched] nets estimated"

# Data and scan inputs of the new flops and of the flops after them
set end_pins {}
foreach inst [lsort -unique $chain_ends] {
  foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]]] {
    if {[get_property $pin lib_pin_name] in {D SI}} {
      lappend end_pins $pin
    }
  }
}
if {[llength $end_pins]} {
  report_checks -path_delay min -to $end_pins -format end -group_path_count [llength $end_pins]
  report_checks -path_delay max -to $end_pins -format end -group_path_count [llength $end_pins]
}

utl::info FLW 716 "cells added [llength $added]"
utl::info FLW 717 [format "cells moved %d (%.2f%% of %d)" $moved $moved_pct $base_cells]
