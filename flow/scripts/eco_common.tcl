# -----------------------------------------------------------------------------
# eco_common.tcl
# Steps shared by the sessions on a routed level: eco_route.tcl,
# eco_ports.tcl and eco_slide.tcl
# -----------------------------------------------------------------------------

# Each session reads a routed variant's final database, changes cells, routes
# the nets that the change touched and writes 6_1_fill of its own variant.
# The steps below are written once for the three sessions; what each session
# changes stays in its own script.

source $::env(SCRIPTS_DIR)/load.tcl

proc env_or {name default} {
  expr {[env_var_exists_and_non_empty $name] ? $::env($name) : $default}
}

# The routed variant's database and SDC, with propagated clocks
proc eco_load {variant} {
  load_design ../$variant/6_final.odb ../$variant/6_final.sdc
  set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------

# extract_parasitics rewrites the wires of the database it reads (on s08,
# 3.67 million wire opcodes became 1.68 million), and the detailed router
# then found 494,000 markers in its first pass. The routed timing is
# therefore read from the final report's SPEF of the same database, and a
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

# Placement estimates of the named nets (a dict of name to net); the other
# nets keep their extracted parasitics.
proc estimate_nets {nets} {
  dict for {name net} $nets {
    set sta_net [sta::find_net $name]
    if {$sta_net ne "NULL"} {
      est::estimate_parasitic_net $sta_net
    }
  }
}

# Threshold swaps on the worst path until its slack reaches MARGIN ps: each
# cell on it but flip-flops, latches and clock gates becomes its SLVT twin,
# which has the same pins and blockages, so no wire changes. Returns the
# number of swaps. The path taken is the first group's worst, and the swaps
# stop at a path with nothing left to swap or, in this first form, at the
# first path with positive slack (see below). With BY_SLACK = 1 the worst
# hundred endpoints of all groups are taken in each round, past those with
# nothing to swap, as a level with two clocks and port paths needs (the
# top's repeater stage made no swap the first way). The slice and its slide
# revision keep the first form, by which their stages of record were built.
proc swap_cells {path} {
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
      incr changed
    }
  }
  return $changed
}

proc swap_worst_paths {margin {by_slack 0}} {
  set swaps 0
  for {set round 0} {$round < 2000} {incr round} {
    if {$by_slack} {
      set paths [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -sort_by_slack]
    } else {
      set paths [lrange [find_timing_paths -path_delay max -group_path_count 1] 0 0]
    }
    set changed 0
    foreach path $paths {
      # get_property gives the slack in the SDC's unit (ps). The first form
      # converted it once more, so its test passed at any positive slack and
      # it stopped there, short of MARGIN (slice s10e: +0.2 ps); the slice's
      # stages of record were built so.
      set slack [get_property $path slack]
      if {!$by_slack} {
        set slack [sta::time_sta_ui $slack]
      }
      if {$slack >= $margin} break
      incr changed [swap_cells $path]
    }
    incr swaps $changed
    if {!$changed} break
  }
  return $swaps
}

# -----------------------------------------------------------------------------
# Layout before the change
# -----------------------------------------------------------------------------

# Cells as sign-off's placed_cells counts them, without taps, fill and macros
proc is_cell {inst} {
  set master [$inst getMaster]
  expr {[$master getType] ni {CORE_SPACER CORE_WELLTAP} && ![$master isBlock]}
}

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {$iterm getName}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Place and orientation of every cell (::places) and the pins of every
# signal net (::signal_pins), for touched_nets below
proc record_layout {} {
  set ::places {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_cell $inst]} {
      dict set ::places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  set ::signal_pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set ::signal_pins [$net getName] [net_pins $net]
    }
  }
}

# -----------------------------------------------------------------------------
# Nets to route
# -----------------------------------------------------------------------------

# The signal nets of new and moved cells and of the cells in RESIZED, and
# every signal net that is new or whose pins changed, as a dict of name to
# net. The router can stop with DRT-1231 on a pin of a net that keeps its
# wires, even on a database with no change at all (s08: the scan enable net
# u_window_update/net6295), so nets named in ECO_REROUTE_NETS join them.
# Sets ::moved_cells to the number of cells of the layout before that moved
# or were resized.
proc touched_nets {{resized {}}} {
  set block [ord::get_db_block]
  set touched {}
  set ::moved_cells 0
  foreach inst [$block getInsts] {
    if {![is_cell $inst]} continue
    set name [$inst getName]
    if {[dict exists $::places $name]} {
      if {[list {*}[$inst getLocation] [$inst getOrient]] eq [dict get $::places $name]
          && $inst ni $resized} continue
      incr ::moved_cells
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
    if {[$net getSigType] in {POWER GROUND}} continue
    if {![dict exists $::signal_pins $name] || [dict get $::signal_pins $name] ne [net_pins $net]} {
      dict set touched $name $net
    }
  }
  if {[env_var_exists_and_non_empty ECO_REROUTE_NETS]} {
    foreach name $::env(ECO_REROUTE_NETS) {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        utl::error FLW 965 "no net $name"
      }
      dict set touched $name $net
    }
  }
  return $touched
}

proc destroy_wires {nets} {
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# Signal nets with two pins or more, no wires and no route guides
proc unguided_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL" && [llength [$net getGuides]] == 0} {
      lappend nets $net
    }
  }
  return $nets
}

# Ends the incremental global route that the session started before its
# change. A net without wires is routed only along its guides, and the
# detailed router passes over one that has none: top t20's routed repair
# removed the buffer at u_slice6/scan_in[0] (unbuffer move), the incremental
# global route gave the net left behind no guide, and the router left it
# unrouted (FLW-0963) after 40 minutes; connecting its pins again did not
# bring a guide. Each such net is therefore made anew: its pins move to a new
# net, which takes the old one's name once that is destroyed, and the new
# nets are routed in a second round. A net still without guides stops the
# session here.
proc finish_global_route {} {
  global_route -end_incremental
  set unguided [unguided_nets]
  if {![llength $unguided]} {
    return
  }
  utl::info FLW 974 "[llength $unguided] nets without wires have no route guides, routed again:\
[lmap net [lrange $unguided 0 9] {$net getName}]"
  set block [ord::get_db_block]
  global_route -start_incremental
  foreach net $unguided {
    set name [$net getName]
    set fresh [odb::dbNet_create $block "${name}_eco_new"]
    $fresh setSigType [$net getSigType]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $fresh
    }
    foreach bterm [$net getBTerms] {
      $bterm disconnect
      $bterm connect $fresh
    }
    odb::dbNet_destroy $net
    $fresh rename $name
  }
  global_route -end_incremental
  set unguided [unguided_nets]
  if {[llength $unguided]} {
    utl::error FLW 973 "[llength $unguided] nets without wires have no route guides:\
[lmap net [lrange $unguided 0 9] {$net getName}]"
  }
}

# The top's repair and repeater stages stopped with DRT-1231 on scan-enable
# pins beside new cells, on nets that had kept their wires and on nets
# routed again beside new cells. With ECO_REROUTE_ALL = 1 every signal net
# loses its wires and is routed again from its guides.
proc reroute_all {} {
  if {![env_var_equals ECO_REROUTE_ALL 1]} {
    return
  }
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {[$net getSigType] ni {POWER GROUND} && $wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 969 "every signal net is routed again"
}

# Detailed route, fill and the database of the running variant with the
# source variant's SDC. Router markers (FLW ID_MARKERS) and unrouted nets
# (FLW ID_UNROUTED) stop the session; STEM names the reports, LABEL the
# session in the messages.
proc route_and_write {stem label source_variant id_markers id_unrouted} {
  set route_args {}
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt \
    -drc_report_iter_step 5 -verbose 1 {*}$route_args

  set markers [detailed_route_num_drvs]
  if {$markers > 0} {
    utl::error FLW $id_markers "$markers router markers after $label"
  }
  if {![design_is_routed]} {
    utl::error FLW $id_unrouted "unrouted nets after $label"
  }
  check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas.log

  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect

  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  file copy -force [file join $::env(RESULTS_DIR) .. $source_variant 6_final.sdc] $::env(RESULTS_DIR)/6_1_fill.sdc
}
