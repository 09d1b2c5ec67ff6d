# -----------------------------------------------------------------------------
# eco_route.tcl
# Timing and slew repair on the routed level
# -----------------------------------------------------------------------------

# A session of its own on the final database of the base variant. Only the
# nets that the repair touches lose their wires; every other net keeps its
# routing, which the detailed router leaves alone in its first passes. The
# result is written as 6_1_fill of the running variant, for the stock final
# report and GDS.

# The base variant's own results are the input and must stay as they are.
if {$::env(FLOW_VARIANT) eq "base"} {
  utl::error FLW 966 "the repair is written as a variant of its own, set FLOW_VARIANT"
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design ../base/6_final.odb ../base/6_final.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

set setup_margin 10.0
set hold_margin  5.0
set slew_margin  10

# -----------------------------------------------------------------------------
# Extracted timing
# -----------------------------------------------------------------------------

# extract_parasitics rewrites the wires of the database it reads (on s08,
# 3.67 million wire opcodes became 1.68 million), and the detailed router
# then found 494,000 markers in its first pass. The routed timing is
# therefore read from the final report's SPEF of the same database, and this
# layout is extracted only once it has been written.
proc read_parasitics {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc report_state {id label} {
  utl::info FLW $id [format "%s: setup %.1f ps (%d endpoints under 0), hold %.1f ps, %d pins over the slew limit" \
    $label [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::endpoint_violation_count max] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::max_slew_violation_count]]
}

read_parasitics [file join $::env(RESULTS_DIR) .. base 6_final.spef]
report_state 960 "routed"

# -----------------------------------------------------------------------------
# Threshold swaps alone
# -----------------------------------------------------------------------------

# With ECO_MOVES = vt the repair only swaps the cells of the worst paths to
# their SLVT twins, which have the same pins and blockages, so no wire
# changes and nothing is routed again. A repair that resized cells and
# swapped pins let the router move the wires of neighbouring nets, and slice
# s10 came out 27.9 ps short on a path that no repair had touched.
if {[env_var_equals ECO_MOVES vt]} {
  set loop_clock_pins [get_pins -quiet u_window_update/newest*/CLK]
  if {[llength $loop_clock_pins]} {
    set_clock_uncertainty -setup [expr {35 + 60}] $loop_clock_pins
  }

  set swaps 0
  for {set round 0} {$round < 2000} {incr round} {
    set path [lindex [find_timing_paths -path_delay max -group_path_count 1] 0]
    if {[sta::time_sta_ui [get_property $path slack]] >= $setup_margin} break
    set changed 0
    foreach point [get_property $path points] {
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      if {![string match *dbITerm* $iterm]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $master]} continue
      if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin]} continue
      set twin [[ord::get_db] findMaster $twin]
      if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swaps
        incr changed
      }
    }
    if {!$changed} break
  }
  if {[llength $loop_clock_pins]} {
    unset_clock_uncertainty -setup $loop_clock_pins
  }
  utl::info FLW 967 "$swaps cells swapped to SLVT, no cell moved, no net routed again"

  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  file copy -force [file join $::env(RESULTS_DIR) .. base 6_final.sdc] $::env(RESULTS_DIR)/6_1_fill.sdc
  report_state 964 "after the swaps"
  exit 0
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

remove_fillers

# Master, place and nets of every cell before the repair
set masters {}
set places {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
  dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getName]
  }
  lsort $pins
}

set signal_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set signal_pins [$net getName] [net_pins $net]
  }
}

# The window-update loop keeps 60 ps of setup for the slide ECO's second
# compare (specification, section 9), as on the global route.
set loop_clock_pins [get_pins -quiet u_window_update/newest*/CLK]
if {[llength $loop_clock_pins]} {
  set_clock_uncertainty -setup [expr {35 + 60}] $loop_clock_pins
}

global_route -start_incremental
repair_design -slew_margin $slew_margin

# Rebuffering from global routes stopped at RSZ-0074 on s10's read pointer
# net, whose stored route reaches one of its seven pins; the other moves serve.
repair_timing -setup -setup_margin $setup_margin -sequence "unbuffer,vt_swap,sizeup,swap,clone,split"
repair_timing -hold -hold_margin $hold_margin
if {[llength $loop_clock_pins]} {
  unset_clock_uncertainty -setup $loop_clock_pins
}

# Pin and blockage shapes on the routing layers. A Vt swap keeps them, so
# its cell stays in place and its nets keep their wires.
proc footprint {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getType] in {ROUTING CUT}} {
      lappend shapes [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  return $shapes
}

set added 0
set swapped 0
set resized {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added
    continue
  }
  set master [dict get $masters $name]
  if {[$inst getMaster] ne $master} {
    if {[footprint [$inst getMaster]] ne [footprint $master]} {
      lappend resized $inst
      continue
    }
    incr swapped
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Legalization of new and resized cells around all others
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed or moved lose their wires.
set moved 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name]} {
    if {[list {*}[$inst getLocation] [$inst getOrient]] eq [dict get $places $name]
        && $inst ni $resized} {
      continue
    }
    incr moved
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $signal_pins $name] && [dict get $signal_pins $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
# The router can stop with DRT-1231 on a pin of a net that keeps its wires,
# even on a database with no change at all (s08: the scan enable net
# u_window_update/net6295). Nets named in ECO_REROUTE_NETS lose their wires
# too, and are then routed afresh.
if {[env_var_exists_and_non_empty ECO_REROUTE_NETS]} {
  foreach name $::env(ECO_REROUTE_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 965 "no net $name"
    }
    dict set touched $name $net
  }
}

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 961 "$added cells added, [llength $resized] resized, $swapped swapped to another Vt,\
$moved moved, [dict size $touched] nets to route"

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

global_route -end_incremental

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -drc_report_iter_step 5 -verbose 1 {*}$route_args

set markers [detailed_route_num_drvs]
if {$markers > 0} {
  utl::error FLW 962 "$markers router markers after the repair"
}
if {![design_is_routed]} {
  utl::error FLW 963 "unrouted nets after the repair"
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force [file join $::env(RESULTS_DIR) .. base 6_final.sdc] $::env(RESULTS_DIR)/6_1_fill.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/eco_route.spef
read_parasitics $::env(OBJECTS_DIR)/eco_route.spef
report_state 964 "after the repair"
