# -----------------------------------------------------------------------------
# eco_route.tcl
# Timing and slew repair on the routed level, inside the detailed-route step
# -----------------------------------------------------------------------------

# The global route's parasitics leave a few setup paths and slews that the
# extracted layout misses (run s08: +12.1 ps of setup at global route,
# -8.6 ps routed, and two pins over the slew limit). This hook runs after
# the detailed route, in the same session, so that the router keeps its own
# state and routes again only the nets that the repair touched; a router
# started afresh on the routed database worked on every net (run s08's
# repair tries).
#
# It extracts the routed wires, repairs slew and setup against them, moves
# only new and resized cells, routes the touched nets, and extracts again.
#
# Not in the flow. In run s09 (POST_DETAIL_ROUTE_TCL on the routing step) it
# met setup and slew, but the routed slice then failed sign-off's routing,
# DRC and LVS checks across the whole slice (15,764 M2 minimum-area rules
# among them), where the route before it was clean; see the record of run
# s09. It stays as the starting point of the next repair on routed wires.

set block [ord::get_db_block]

# Sign-off extracts its own parasitics; the repair aims a little above it.
set eco_setup_margin 10.0
set eco_hold_margin  5.0
set eco_slew_margin  10

proc eco_extract {file} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $file
  foreach scene [sta::scenes] {
    read_spef -corner $scene $file
  }
}

proc eco_state {} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set slew_pins [sta::max_slew_violation_count]
  list $setup $hold $slew_pins
}

# The routed database is kept as it stands before any change.
orfs_write_db $::env(RESULTS_DIR)/5_2_route_before_eco.odb

define_process_corner -ext_model_index 0 X
eco_extract $::env(RESULTS_DIR)/5_2_eco_before.spef
lassign [eco_state] setup hold slew_pins
utl::info FLW 960 [format "routed: setup %.1f ps, hold %.1f ps, %d pins over the slew limit" \
  $setup $hold $slew_pins]

if {$setup >= $eco_setup_margin && $hold >= $eco_hold_margin && $slew_pins == 0} {
  utl::info FLW 961 "no repair needed"
} else {
  # Every cell's master, place and status before the repair
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getPlacementStatus]]
  }

  global_route -start_incremental
  repair_design -slew_margin $eco_slew_margin
  repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp
  repair_timing -hold -hold_margin $eco_hold_margin

  # Cells that kept their master stay where they are; new and resized ones
  # are legalised around them.
  set unchanged {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    lassign [dict get $before $name] master x y status
    if {[[$inst getMaster] getName] eq $master && $status eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend unchanged $inst
    }
  }
  detailed_placement
  foreach inst $unchanged {
    $inst setPlacementStatus PLACED
  }

  # The nets of every cell that is new, resized or moved lose their wires.
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] master x y status
      if {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq [list $x $y]} continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 962 "[dict size $nets] nets routed again"
  global_route -end_incremental
  global_connect

  detailed_route {*}$::all_args
  if {![design_is_routed]} {
    error "unrouted nets after the repair on the routed level"
  }

  eco_extract $::env(RESULTS_DIR)/5_2_eco_after.spef
  lassign [eco_state] setup hold slew_pins
  utl::info FLW 963 [format "after the repair: setup %.1f ps, hold %.1f ps, %d pins over the slew limit" \
    $setup $hold $slew_pins]
}
