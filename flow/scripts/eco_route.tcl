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

source [file join [file dirname [info script]] eco_common.tcl]

# The routed variant that the repair starts from, base unless named
set source_variant [env_or ECO_SOURCE_VARIANT base]
eco_load $source_variant
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# Margins in ps and percent. The top routes every net again, and its wires
# then move by more than the slice's few touched nets do.
set setup_margin [env_or ECO_SETUP_MARGIN 10.0]
set hold_margin  [env_or ECO_HOLD_MARGIN 5.0]
set slew_margin  [env_or ECO_SLEW_MARGIN 10]

# -----------------------------------------------------------------------------
# Buffers made in odb
# -----------------------------------------------------------------------------

# insert_buffer crashes on a single load pin, so buffers are made in odb
set changed_nets {}
proc buffer_loads {net loads master name x y} {
  global changed_nets
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set buffered [odb::dbNet_create $block "${name}_net"]
  $buffered setSigType [$net getSigType]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend changed_nets [$net getName] [$buffered getName]
}

# Far sinks of clock leaf nets
# The tree builder put a few flip-flops on leaf nets whose other sinks lie
# 75 to 105 um away (top t14: u_reset/core_retime_n at x = 5 um on a leaf
# buffer at x = 110 um), and their clock pins saw up to 82.5 ps of slew at TT
# against 60 ps. Each such group gets a buffer of its own beside it, driven
# from the leaf net, so no other sink's clock moves.
# With ECO_CLOCK_SLEW set (ps), the group is the sinks whose clock edge is
# slower than that in this session, however far, and may be every sink of
# the net. The base slice of the mended RTL had two such nets whose six
# sinks all lay 49 to 65 um from their leaf buffer (88 and 104 ps at SS),
# and the distance rule also took sinks whose edges were within the limit,
# for up to 2.7 ps of hold lost at the input registers.
proc far_clock_buffers {} {
  set block [ord::get_db_block]
  set far_distance [expr {40 * [$block getDbUnitsPerMicron]}]
  set far_buffers 0
  foreach net [$block getNets] {
    if {![env_var_exists_and_non_empty ECO_CLOCK_BUFFER] || [$net getSigType] ne "CLOCK"} continue
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[[$iterm getInst] isCore] && [[$iterm getMTerm] getSigType] eq "CLOCK"
                && [[[$iterm getInst] getMaster] isSequential]} {
        lappend sinks $iterm
      }
    }
    if {$driver eq ""} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set far {}
    set sum_x 0
    set sum_y 0
    set by_slew [env_var_exists_and_non_empty ECO_CLOCK_SLEW]
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      if {$by_slew} {
        set slow [expr {[get_property [get_pins [$iterm getName]] slew_max] > $::env(ECO_CLOCK_SLEW)}]
      } else {
        set slow [expr {abs($x - $driver_x) + abs($y - $driver_y) > $far_distance}]
      }
      if {$slow} {
        lappend far $iterm
        incr sum_x $x
        incr sum_y $y
      }
    }
    if {![llength $far] || (!$by_slew && [llength $far] == [llength $sinks])} continue
    buffer_loads $net $far $::env(ECO_CLOCK_BUFFER) "clkbuf_far_[incr far_buffers]" \
      [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  }
  utl::info FLW 968 "$far_buffers clock buffers put beside far leaf sinks"
}

# The nets that the buffers split or made are estimated, every other net keeps
# its extracted parasitics. The estimator must have run over every net before
# it estimates one, and edits made after that leave it inconsistent (EST-0104
# in repair_design), hence the order. Without this the new nets had no
# parasitics (EST-0027), and top run t15 routed block input buffers with
# 580 ps edges and far clock buffers whose sinks missed hold, though the
# session saw neither.
proc estimate_changed_nets {source_variant} {
  global changed_nets
  if {![llength $changed_nets]} {
    return
  }
  estimate_parasitics -placement
  read_parasitics [file join $::env(RESULTS_DIR) .. $source_variant 6_final.spef]
  foreach name $changed_nets {
    set net [get_nets -quiet $name]
    if {[llength $net] != 1} {
      utl::error FLW 972 "no net $name to estimate"
    }
    est::estimate_parasitic_net $net
  }
}

# -----------------------------------------------------------------------------
# Extracted timing
# -----------------------------------------------------------------------------

read_parasitics [file join $::env(RESULTS_DIR) .. $source_variant 6_final.spef]
report_state 960 "routed"

# -----------------------------------------------------------------------------
# Threshold swaps alone
# -----------------------------------------------------------------------------

# With ECO_MOVES = vt the repair only swaps the cells of the worst paths to
# their SLVT twins, which have the same pins and blockages, so no wire
# changes and nothing is routed again. A repair that resized cells and
# swapped pins let the router move the wires of neighbouring nets, and slice
# s10 came out 27.9 ps short on a path that no repair had touched.
# The loop's margin for the slide's compare (ECO_LOOP_MARGIN, 60 ps unless
# set) is held back from the base slice only; the slide revision spends it.
set loop_margin [env_or ECO_LOOP_MARGIN 60]

# With ECO_CLOCK_BUFFER set as well, far sinks of clock leaf nets first get a
# buffer of their own (far_clock_buffers), and only the nets that the buffers
# split or made are routed again. The base slice of the mended RTL had 14
# flip-flops of the release sequencer on three leaf nets at up to 106 ps of
# clock slew at TT against 60 ps.
if {[env_var_equals ECO_MOVES vt]} {
  set clock_buffers [env_var_exists_and_non_empty ECO_CLOCK_BUFFER]
  if {$clock_buffers} {
    remove_fillers
    record_layout
    global_route -start_incremental
    far_clock_buffers
    estimate_changed_nets $source_variant
    report_state 975 "with the clock buffers"
  }

  set loop_clock_pins [get_pins -quiet u_window_update/newest*/CLK]
  if {[llength $loop_clock_pins]} {
    set_clock_uncertainty -setup [expr {35 + $loop_margin}] $loop_clock_pins
  }

  set swaps [swap_worst_paths $setup_margin]
  if {[llength $loop_clock_pins]} {
    unset_clock_uncertainty -setup $loop_clock_pins
  }

  if {!$clock_buffers} {
    utl::info FLW 967 "$swaps cells swapped to SLVT, no cell moved, no net routed again"
    orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
    file copy -force [file join $::env(RESULTS_DIR) .. $source_variant 6_final.sdc] $::env(RESULTS_DIR)/6_1_fill.sdc
    report_state 964 "after the swaps"
    exit 0
  }

  # The new buffers are legalized around every other cell, which stays put.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places [$inst getName]]} {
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

  set touched [touched_nets]
  destroy_wires $touched
  utl::info FLW 976 "$swaps cells swapped to SLVT, [llength $changed_nets] nets split or made by\
clock buffers, $moved_cells cells moved, [dict size $touched] nets to route"
  if {$moved_cells} {
    utl::error FLW 977 "$moved_cells cells of the routed layout moved"
  }

  finish_global_route
  route_and_write eco_route "the clock buffers" $source_variant 962 963

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/eco_route.spef
  read_parasitics $::env(OBJECTS_DIR)/eco_route.spef
  report_state 964 "after the swaps and clock buffers"
  exit 0
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

remove_fillers

# Master of every cell, and place and nets, before the repair
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}
record_layout

# The window-update loop keeps 60 ps of setup for the slide ECO's second
# compare (specification, section 9), as on the global route.
set loop_clock_pins [get_pins -quiet u_window_update/newest*/CLK]
if {[llength $loop_clock_pins]} {
  set_clock_uncertainty -setup [expr {35 + $loop_margin}] $loop_clock_pins
}

global_route -start_incremental

far_clock_buffers

# Slow edges at hardened blocks' inputs
# A block's timing view gives each input one setup and hold value, taken with
# a sharp edge at its pin, and its pins carry no slew limit, so the top neither
# sees nor repairs a slow edge there. Flat timing of t14 found a 376 ps edge at
# a slice's scan_in[0] behind a 46 fF route, which cost 57 ps inside the slice.
# Each block input whose edge is slower than ECO_BLOCK_INPUT_SLEW gets a buffer
# beside its pin, and the repair of slew below then buffers the wire before it
# (t15: a buffer alone saw a 753 ps edge).
set block_buffers 0
if {[env_var_exists_and_non_empty ECO_BLOCK_INPUT_SLEW]} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin direction] ne "input"} continue
      set iterm [sta::sta_to_db_pin $pin]
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL RESET SCAN}} continue
      if {[get_property $pin slew_max] <= $::env(ECO_BLOCK_INPUT_SLEW)} continue
      lassign [$iterm getAvgXY] found x y
      buffer_loads $net [list $iterm] $::env(ECO_BLOCK_INPUT_BUFFER) "block_input_buffer_[incr block_buffers]" $x $y
    }
  }
}
utl::info FLW 970 "$block_buffers buffers put beside slow block inputs"

estimate_changed_nets $source_variant

# The wires to the new buffers keep their slow edges until repaired here.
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
set touched [touched_nets $resized]
destroy_wires $touched
utl::info FLW 961 "$added cells added, [llength $resized] resized, $swapped swapped to another Vt,\
$moved_cells moved, [dict size $touched] nets to route"

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

finish_global_route
reroute_all
route_and_write eco_route "the repair" $source_variant 962 963

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/eco_route.spef
read_parasitics $::env(OBJECTS_DIR)/eco_route.spef
report_state 964 "after the repair"
