# -----------------------------------------------------------------------------
# eco_ports.tcl
# Planned repeaters on long top-level routes, on the routed top
# -----------------------------------------------------------------------------

# A session of its own on the final database of ECO_SOURCE_VARIANT (eco, the
# routed repair, unless named). Each route that misses setup between a
# source and a hardened block's input or an output port is taken apart and
# driven again by repeaters at a fixed pitch along its L-shaped path. New
# and moved cells go into gaps between fill cells, so no other cell moves, and
# only the nets whose pins changed or moved are routed again. The result is
# written as 6_1_fill of the running variant, for the stock final report and
# GDS.
#
# Run t15c's routed repair rebuffered these routes from placement estimates
# of the rebuffered wires, which read 50 to 70 ps faster than extraction: a
# BUFx16f drove 160 um to a slice's scan_in[0] with a 370 ps edge, and the
# route to scan_out[5] ran 340 um east and back. Repeaters at a pitch of
# 40 um leave no wire long enough for the estimate to err by much.

if {$::env(FLOW_VARIANT) in {base eco}} {
  utl::error FLW 740 "the repeater ECO is written as a variant of its own, set FLOW_VARIANT"
}

source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] eco_patch.tcl]

set source_variant [env_or ECO_SOURCE_VARIANT eco]
eco_load $source_variant

set block  [ord::get_db_block]
set db     [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# Settings, times in ps, lengths in um
set repeater        [env_or ECO_REPEATER INVx8_ASAP7_75t_SL]
set pitch           [expr {round([env_or ECO_REPEATER_PITCH 40] * $micron)}]
set chain_slack     [env_or ECO_CHAIN_SLACK 30]
set chain_length    [expr {round([env_or ECO_CHAIN_LENGTH 150] * $micron)}]
set hold_floor      [env_or ECO_HOLD_FLOOR 10]
set slew_margin     [env_or ECO_SLEW_MARGIN 5]
set hold_buffer     [env_or ECO_HOLD_BUFFER BUFx2_ASAP7_75t_L]

foreach master [list $repeater $hold_buffer] {
  if {[$db findMaster $master] eq "NULL"} {
    utl::error FLW 741 "no master $master"
  }
}

# An inverter has half a buffer's delay, so a chain of them is faster; each
# route then takes an even number.
set inverting [string match INV* $repeater]

# The estimator must run over every net once before it estimates single
# nets; the SPEF then replaces every estimate, and the nets that this ECO
# changes are estimated again further down.
estimate_parasitics -placement
set spef [file join $::env(RESULTS_DIR) .. $source_variant 6_final.spef]
read_parasitics $spef
report_state 742 "routed $source_variant"

# -----------------------------------------------------------------------------
# Layout of record
# -----------------------------------------------------------------------------

record_layout

global_route -start_incremental

# -----------------------------------------------------------------------------
# Gaps between fill cells
# -----------------------------------------------------------------------------

# Fill cells of each row, as {x_min x_max inst}, sorted by x
set row_orient {}
set site_width 0
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  dict set row_orient $y [list $x [$row getOrient]]
  set site_width [[$row getSite] getWidth]
}
set fills {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    set box [$inst getBBox]
    dict lappend fills [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
dict for {y row} $fills {
  dict set fills $y [lsort -integer -index 0 $row]
}

# Places INST on the free site nearest to X Y: a stretch of abutting fill
# cells wide enough for it, whose fill cells are then taken out.
proc place_in_fill {inst x y} {
  global fills row_orient site_width
  set width [[$inst getMaster] getWidth]
  set best {}
  dict for {row_y row} $fills {
    set dy [expr {abs($row_y - $y)}]
    if {[llength $best] && $dy >= [lindex $best 0]} continue
    set start ""
    set end ""
    foreach fill [concat $row [list {-1 -1 {}}]] {
      lassign $fill fill_min fill_max
      if {$start ne "" && $fill_min == $end} {
        set end $fill_max
        continue
      }
      if {$start ne "" && $end - $start >= $width} {
        set origin [lindex [dict get $row_orient $row_y] 0]
        set left [expr {max($start, min($end - $width, $x - $width / 2))}]
        set left [expr {$origin + int(ceil(double($left - $origin) / $site_width)) * $site_width}]
        if {$left + $width <= $end} {
          set cost [expr {abs($left + $width / 2 - $x) + $dy}]
          if {![llength $best] || $cost < [lindex $best 0]} {
            set best [list $cost $left $row_y]
          }
        }
      }
      lassign $fill start end
    }
  }
  if {![llength $best]} {
    utl::error FLW 743 "no free site for [$inst getName]"
  }
  lassign $best cost left row_y
  set kept {}
  foreach fill [dict get $fills $row_y] {
    lassign $fill fill_min fill_max fill_inst
    if {$fill_max > $left && $fill_min < $left + $width} {
      odb::dbInst_destroy $fill_inst
    } else {
      lappend kept $fill
    }
  }
  dict set fills $row_y $kept
  $inst setOrient [lindex [dict get $row_orient $row_y] 1]
  $inst setLocation $left $row_y
  $inst setPlacementStatus PLACED
  return $cost
}

# -----------------------------------------------------------------------------
# Routes to rebuild
# -----------------------------------------------------------------------------

# Loads are the hardened blocks' inputs and the output ports, whose routes
# cross the top. Each with a setup slack under ECO_CHAIN_SLACK is followed
# back through buffers that drive it alone to the first net that is not such
# a buffer's output: the source.
proc point_of {term} {
  if {[string match *dbBTerm* $term]} {
    lassign [$term getFirstPinLocation] found x y
  } else {
    lassign [$term getAvgXY] found x y
  }
  if {!$found} {
    utl::error FLW 744 "[$term getName] has no location"
  }
  list $x $y
}

# The point ALONG database units from the first point on the way to the
# second, along the first point's row and then across to the second
proc point_along {from_x from_y to_x to_y along} {
  set run_x [expr {$to_x - $from_x}]
  set run_y [expr {$to_y - $from_y}]
  if {$along <= abs($run_x)} {
    return [list [expr {$from_x + ($run_x < 0 ? -$along : $along)}] $from_y]
  }
  list $to_x [expr {$from_y + ($run_y < 0 ? -1 : 1) * ($along - abs($run_x))}]
}

proc load_count {net} {
  expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}
}

proc chain_of {load_net} {
  set buffers {}
  set net $load_net
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [load_count $net] != 1} break
    lappend buffers $inst
    set net [[$inst findITerm A] getNet]
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    set driver [lindex [$net getBTerms] 0]
  }
  list $net $driver $buffers
}

# -----------------------------------------------------------------------------
# Scan enable tree
# -----------------------------------------------------------------------------

# The flow leaves scan enable free with its setup false (the functional SDC's
# FLOW_SCAN_ENABLE_FREE), so the placer's repair spread its 4,000 loads over
# a chain of buffers, one after another, 55 loads each: sign-off in shift mode
# read 10.4 ns from the port to slice 7's pin on t23e at SS, 6.6 ns past
# the shift clock with the port's 3 ns input delay. ECO_SCAN_ENABLE names the
# port; every buffer between it and its loads comes out, and a tree of
# buffers takes its place: the loads are halved along the longer side of
# their box until at most ECO_SCAN_ENABLE_LEAF are left, each group gets a
# buffer of ECO_SCAN_ENABLE_LEAF_BUFFER at its centre, and each pair of
# groups one of ECO_SCAN_ENABLE_BUFFER at the centre of theirs, up to a root
# that a buffer beside the port drives.
set scan_tree_buffers {}
set scan_tree_names 0
proc scan_tree_centre {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}

# Builds the tree over SINKS, a list of {x y term}; returns {buffer x y}
proc scan_tree_build {sinks} {
  global scan_tree_buffers scan_tree_names block
  set name "scan_enable_tree_[incr scan_tree_names]"
  if {[llength $sinks] <= $::env(ECO_SCAN_ENABLE_LEAF)} {
    set buffer [eco_add $name $::env(ECO_SCAN_ENABLE_LEAF_BUFFER) [list Y ${name}_net]]
    lappend scan_tree_buffers $buffer
    set net [$block findNet ${name}_net]
    foreach sink $sinks {
      set term [lindex $sink 2]
      $term disconnect
      $term connect $net
    }
    lassign [scan_tree_centre $sinks] x y
  } else {
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    set children [list [scan_tree_build [lrange $sorted 0 [expr {$half - 1}]]] \
                       [scan_tree_build [lrange $sorted $half end]]]
    set buffer [eco_add $name $::env(ECO_SCAN_ENABLE_BUFFER) [list Y ${name}_net]]
    lappend scan_tree_buffers $buffer
    set net [$block findNet ${name}_net]
    foreach child $children {
      [[lindex $child 0] findITerm A] connect $net
    }
    lassign [scan_tree_centre [lmap child $children {lrange $child 1 2}]] x y
  }
  place_in_fill $buffer $x $y
  return [list $buffer $x $y]
}

if {[env_var_exists_and_non_empty ECO_SCAN_ENABLE]} {
  set port [$block findBTerm $::env(ECO_SCAN_ENABLE)]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    utl::error FLW 780 "no connected port $::env(ECO_SCAN_ENABLE)"
  }
  set port_net [$port getNet]
  # The buffers and delay cells behind the port, and the loads past them
  set old_buffers {}
  set sinks {}
  set nets [list $port_net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [$iterm getMTerm] eq [[$inst getMaster] findMTerm A]} {
        lappend old_buffers $inst
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend sinks [list {*}[point_of $iterm] $iterm]
      }
    }
  }
  # A hardened block's view takes a sharp edge at its pin, so each block pin
  # gets a leaf buffer of its own beside it, which joins the tree as a load.
  set tree_sinks {}
  foreach sink $sinks {
    lassign $sink x y iterm
    if {![[[$iterm getInst] getMaster] isBlock]} {
      lappend tree_sinks $sink
      continue
    }
    set name "scan_enable_block_[incr scan_tree_names]"
    set buffer [eco_add $name $::env(ECO_SCAN_ENABLE_LEAF_BUFFER) [list Y ${name}_net]]
    $iterm disconnect
    $iterm connect [$block findNet ${name}_net]
    place_in_fill $buffer $x $y
    lappend scan_tree_buffers $buffer
    lappend tree_sinks [list {*}[point_of [$buffer findITerm A]] [$buffer findITerm A]]
  }
  set sinks $tree_sinks
  foreach inst $old_buffers {
    set out [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {![llength [$out getITerms]] && ![llength [$out getBTerms]]} {
      odb::dbNet_destroy $out
    }
  }
  set root [scan_tree_build $sinks]
  # From the port to the root, a buffer beside the port and one at least
  # every ECO_SCAN_ENABLE_PITCH um along the way, as the repeaters below
  # stand: along the port's row first, then to the root.
  lassign [point_of $port] port_x port_y
  lassign $root root_buffer root_x root_y
  set length [expr {abs($root_x - $port_x) + abs($root_y - $port_y)}]
  set count [expr {max(1, int(ceil(double($length) / ([env_or ECO_SCAN_ENABLE_PITCH 80] * $micron))))}]
  set input [$port_net getName]
  for {set k 0} {$k < $count} {incr k} {
    set name "scan_enable_port_buffer_[expr {$k + 1}]"
    set buffer [eco_add $name $::env(ECO_SCAN_ENABLE_BUFFER) [list A $input Y ${name}_net]]
    place_in_fill $buffer {*}[point_along $port_x $port_y $root_x $root_y [expr {$length * $k / $count}]]
    lappend scan_tree_buffers $buffer
    set input ${name}_net
  }
  [$root_buffer findITerm A] connect [$block findNet $input]
  utl::info FLW 781 "scan enable: [llength $old_buffers] buffers out, [llength $scan_tree_buffers]\
    in a tree over [llength $sinks] loads"
}

set loads {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] in {SIGNAL RESET SCAN}} {
      lappend loads $iterm
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
    lappend loads $bterm
  }
}

proc sta_pin {term} {
  if {[string match *dbBTerm* $term]} {
    return [get_ports [$term getName]]
  }
  return [sta::find_pin [$term getName]]
}

set chains {}
foreach load $loads {
  set slack [get_property [sta_pin $load] slack_max]
  # A block input's view takes a sharp edge at its pin, so a slow edge there
  # costs setup inside the block that the top does not see: flat timing of
  # t21's first build read -28.8 ps at SS inside slice 6 behind a 202 ps
  # edge at u_slice6/scan_in[0], which the top read at +36.4 ps. Block
  # inputs whose edge is slower than ECO_BLOCK_INPUT_SLEW ps are rebuilt too.
  set slow 0
  if {[string match *dbITerm* $load] && [env_var_exists_and_non_empty ECO_BLOCK_INPUT_SLEW]} {
    set slew [get_property [sta_pin $load] slew_max]
    set slow [expr {$slew > $::env(ECO_BLOCK_INPUT_SLEW)}]
    if {$slow && $slack >= $chain_slack} {
      utl::info FLW 769 [format "%s: %.1f ps edge, %.1f ps of setup, rebuilt for its edge" [$load getName] $slew $slack]
    }
  }
  if {$slack >= $chain_slack && !$slow} continue
  lassign [chain_of [$load getNet]] source_net driver buffers
  # The route's length runs from the source through every buffer to the
  # load; t15c's route to scan_out[5] ran 680 um to a port 29 um away.
  set length 0
  set from [point_of $driver]
  foreach stop [concat [lreverse [lmap inst $buffers {$inst findITerm A}]] [list $load]] {
    set to [point_of $stop]
    incr length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    set from $to
  }
  if {$length < $chain_length} {
    utl::info FLW 745 [format "%s: %.1f ps over %.0f um, too short to rebuild" [$load getName] $slack [expr {$length / double($micron)}]]
    continue
  }
  lappend chains [list $load $source_net $driver $buffers $slack]
}

# -----------------------------------------------------------------------------
# Repeaters
# -----------------------------------------------------------------------------

# Repeater k of n stands k/n of the way along the path, which runs along the
# source's row first and then to the load, so the first one sits at the
# source and every wire is one pitch long or less.
set removed 0
set worst_offset 0
set repeaters {}
set rebuilt {}
foreach chain $chains {
  lassign $chain load source_net driver buffers slack
  set load_net [$load getNet]
  set names [lmap inst $buffers {$inst getName}]
  foreach inst $buffers {
    set inner [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    incr removed
    if {$inner ne $source_net && ![llength [$inner getITerms]] && ![llength [$inner getBTerms]]} {
      odb::dbNet_destroy $inner
    }
  }
  if {$load_net eq $source_net} {
    set load_net [odb::dbNet_create $block "[string map {/ _ \\ {} [ _ ] _} [$load getName]]_repeated"]
    if {[string match *dbBTerm* $load]} {
      utl::error FLW 746 "[$load getName] shares its net with its source"
    }
    $load disconnect
    $load connect $load_net
  }

  lassign [point_of $driver] source_x source_y
  lassign [point_of $load] load_x load_y
  set run_x [expr {$load_x - $source_x}]
  set run_y [expr {$load_y - $source_y}]
  set length [expr {abs($run_x) + abs($run_y)}]
  set count [expr {max(1, int(ceil(double($length) / $pitch)))}]
  if {$inverting && $count % 2} {
    incr count
  }
  set input $source_net
  for {set k 0} {$k < $count} {incr k} {
    set index [expr {[llength $repeaters] + 1}]
    set name "port_repeater_$index"
    set output [expr {$k == $count - 1 ? [$load_net getName] : "${name}_net"}]
    set inst [eco_add $name $repeater [list A [$input getName] Y $output]]
    set offset [place_in_fill $inst {*}[point_along $source_x $source_y $load_x $load_y [expr {$length * $k / $count}]]]
    set worst_offset [expr {max($worst_offset, $offset)}]
    lappend repeaters $inst
    set input [$block findNet $output]
  }
  lappend rebuilt [list $load $slack $count $names]
  utl::info FLW 760 [format "repeaters up to %.1f um from their planned places" [expr {$worst_offset / double($micron)}]]
  utl::info FLW 747 [format "%s: %.1f ps, %.0f um from %s; %d buffers out, %d repeaters in" \
    [$load getName] $slack [expr {$length / double($micron)}] [$driver getName] [llength $buffers] $count]
}

# -----------------------------------------------------------------------------
# Clock of late port registers
# -----------------------------------------------------------------------------

# A buffer that the routed repair put beside far leaf sinks drives them over
# its own short wire, but its input wire keeps the whole distance from the
# leaf driver. Moved to the middle, it splits the distance into two halves,
# and its sinks' clock comes earlier. ECO_EARLY_CLOCK names the registers
# (patterns) whose clock buffer moves. Where the register's clock driver
# also drives other sinks (top t20e: u_reset/core_retime_n at the west edge
# on a BUFx12f of the centre's tree 71 um away, with a 79 ps edge at TT
# against 60), a new buffer of ECO_EARLY_CLOCK_BUFFER takes the named
# registers and stands in the middle of that distance instead.
set moved_clock {}
set early_buffers 0
if {[env_var_exists_and_non_empty ECO_EARLY_CLOCK]} {
  foreach pattern $::env(ECO_EARLY_CLOCK) {
    foreach inst [$block getInsts] {
      if {![string match $pattern [$inst getName]] || ![[$inst getMaster] isSequential]} continue
      set clock_net [[$inst findITerm CLK] getNet]
      set buffer [[driver_of $clock_net] getInst]
      if {$buffer in $moved_clock} continue
      set named {}
      set others 0
      foreach iterm [$clock_net getITerms] {
        if {$iterm eq [$buffer findITerm Y]} continue
        if {[string match $pattern [[$iterm getInst] getName]] && [[[$iterm getInst] getMaster] isSequential]} {
          lappend named $iterm
        } else {
          incr others
        }
      }
      if {$others} {
        set leaf_driver [$buffer findITerm Y]
        set name "clock_port_buffer_[incr early_buffers]"
        set buffer [eco_add $name [env_or ECO_EARLY_CLOCK_BUFFER BUFx8_ASAP7_75t_L] \
          [list A [$clock_net getName] Y ${name}_net]]
        [$block findNet ${name}_net] setSigType [$clock_net getSigType]
        foreach iterm $named {
          $iterm disconnect
          $iterm connect [$block findNet ${name}_net]
        }
        set points [lmap iterm $named {point_of $iterm}]
      } else {
        set leaf_driver [driver_of [[$buffer findITerm A] getNet]]
        set points {}
        foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
          if {$iterm ne [$buffer findITerm Y]} {
            lappend points [point_of $iterm]
          }
        }
      }
      lassign [point_of $leaf_driver] from_x from_y
      set sum_x 0
      set sum_y 0
      foreach point $points {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
      }
      set to_x [expr {$sum_x / [llength $points]}]
      set to_y [expr {$sum_y / [llength $points]}]
      if {!$others} {
        lassign [$buffer getLocation] old_x old_y
        set old_x [format %.1f [expr {$old_x / double($micron)}]]
        set old_y [format %.1f [expr {$old_y / double($micron)}]]
      }
      place_in_fill $buffer [expr {($from_x + $to_x) / 2}] [expr {($from_y + $to_y) / 2}]
      lassign [$buffer getLocation] new_x new_y
      lappend moved_clock $buffer
      utl::info FLW 748 [format "clock buffer %s of %s from %s to (%.1f, %.1f) um, %d other sinks on its driver" \
        [$buffer getName] [$inst getName] [expr {$others ? "new" : "($old_x, $old_y)"}] \
        [expr {$new_x / double($micron)}] [expr {$new_y / double($micron)}] $others]
    }
  }
}

# -----------------------------------------------------------------------------
# Hold at named endpoints
# -----------------------------------------------------------------------------

# The top sees each slice through its timing view; flat timing across both
# levels can read hold a few ps worse at a register that a slice output
# feeds. ECO_HOLD_PINS names such data pins; each gets one more delay buffer
# ahead of it, beside it. ECO_HOLD_PINS_FILE names more of them, one a line,
# with '#' starting a comment.
set hold_pins {}
if {[env_var_exists_and_non_empty ECO_HOLD_PINS]} {
  set hold_pins $::env(ECO_HOLD_PINS)
}
if {[env_var_exists_and_non_empty ECO_HOLD_PINS_FILE]} {
  set file [open $::env(ECO_HOLD_PINS_FILE)]
  foreach line [split [read $file] \n] {
    set line [string trim [regsub {#.*} $line {}]]
    if {$line ne ""} {
      if {[llength $line] != 1} {
        utl::error FLW 763 "unreadable line in $::env(ECO_HOLD_PINS_FILE): $line"
      }
      lappend hold_pins $line
    }
  }
  close $file
  if {[llength $hold_pins] == 0} {
    utl::error FLW 764 "no pins in $::env(ECO_HOLD_PINS_FILE)"
  }
}
if {[llength [lsort -unique $hold_pins]] != [llength $hold_pins]} {
  utl::error FLW 765 "a pin is named twice among the hold pins"
}
utl::info FLW 766 "[llength $hold_pins] named pins for delay buffers"
set hold_buffers {}
if {[llength $hold_pins] > 0} {
  foreach name $hold_pins {
    # A name without a hierarchy separator is an output port (flat timing
    # of t20e: scan_out[7]); the cell then stands between its driver and
    # the port, beside the port.
    set split [string last / $name]
    if {$split < 0} {
      set term [$block findBTerm $name]
      if {$term eq "NULL" || [$term getNet] eq "NULL" || [$term getIoType] ne "OUTPUT"} {
        utl::error FLW 767 "no connected output port $name"
      }
    } else {
      set inst_name [string range $name 0 [expr {$split - 1}]]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
      }
      if {$inst eq "NULL"} {
        utl::error FLW 749 "no instance for $name"
      }
      set term [$inst findITerm [string range $name [expr {$split + 1}] end]]
      if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        utl::error FLW 767 "no connected pin $name"
      }
    }
    set net [$term getNet]
    set buffer_name "flat_hold_[expr {[llength $hold_buffers] + 1}]"
    $term disconnect
    set buffer [eco_add $buffer_name $hold_buffer [list A [$net getName] Y ${buffer_name}_net]]
    $term connect [$block findNet ${buffer_name}_net]
    place_in_fill $buffer {*}[point_of $term]
    lappend hold_buffers $buffer
  }
}

# -----------------------------------------------------------------------------
# Nets to route, and their estimates
# -----------------------------------------------------------------------------

set touched [touched_nets]

# A moved cell changes no connection, so the timer keeps its old delays
# until told.
proc estimate_touched {} {
  estimate_nets $::touched
  sta::delays_invalid
}
estimate_touched
report_state 751 "repeaters placed, [dict size $touched] nets estimated"

# The tree's latest and earliest paths on the estimate; the functional SDC
# of the flow holds its setup false, so the latest is reported unconstrained.
if {[llength $scan_tree_buffers]} {
  set scan_port [get_ports $::env(ECO_SCAN_ENABLE)]
  unset_path_exceptions -setup -from $scan_port
  report_checks -path_delay max -from $scan_port -format end -group_path_count 5
  report_checks -path_delay min -from $scan_port -format end -group_path_count 5
  set_false_path -setup -from $scan_port
}

# -----------------------------------------------------------------------------
# Slew
# -----------------------------------------------------------------------------

# Drivers of pins within ECO_SLEW_MARGIN percent of the slew limit become
# their SLVT twins, which keep pins and blockages, so no wire changes.
set slew_limit [env_or ECO_SLEW_LIMIT 320]
set_max_transition [expr {$slew_limit * (1 - $slew_margin / 100.0)}] [current_design]
with_output_to_variable slews { report_check_types -max_slew -violators }
set swapped {}
foreach line [split $slews \n] {
  if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
  set pin [sta::find_pin $pin_name]
  set term [$block findBTerm $pin_name]
  if {$term eq "NULL" && $pin ne "NULL"} {
    set term [sta::sta_to_db_pin $pin]
  }
  if {$term eq "NULL" || [$term getNet] eq "NULL" || [set driver [driver_of [$term getNet]]] eq "NULL"} {
    utl::info FLW 761 "slew: $pin_name has no driving cell to swap"
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin]} continue
  if {[$inst swapMaster [$db findMaster $twin]]} {
    lappend swapped "[$inst getName] $master to $twin for $pin_name"
  }
}
set_max_transition $slew_limit [current_design]
foreach line $swapped {
  utl::info FLW 752 "slew: $line"
}

# -----------------------------------------------------------------------------
# Setup margin
# -----------------------------------------------------------------------------

# The stage routes every net again, and the routed repair's thinnest setup
# path (t20e: landing buffer 7 to merge_data[7], +1.4 ps at SS in sign-off
# and on this stage's estimate) can lose a few ps to that. Cells of the worst
# paths become their SLVT twins until setup reaches ECO_SWAP_MARGIN ps; the
# twins keep pins and blockages, so no wire moves for them.
set swap_margin [env_or ECO_SWAP_MARGIN 0]
if {$swap_margin > 0} {
  set setup_swaps [swap_worst_paths $swap_margin 1]
  report_state 768 "after $setup_swaps threshold swaps toward $swap_margin ps of setup"
}

# -----------------------------------------------------------------------------
# Timing of the changed routes
# -----------------------------------------------------------------------------

set hold_corner [lindex $::env(CORNERS) end]
set setup_corner [lindex $::env(CORNERS) 0]
set short 0
foreach entry $rebuilt {
  lassign $entry load before count names
  set pin [sta_pin $load]
  set setup [get_property [lindex [find_timing_paths -path_delay max -corner $setup_corner -to $pin] 0] slack]
  set hold [get_property [lindex [find_timing_paths -path_delay min -corner $hold_corner -to $pin] 0] slack]
  utl::info FLW 753 [format "%s: setup %.1f ps (was %.1f) at %s, hold %.1f ps at %s, %d repeaters for %s" \
    [$load getName] $setup $before $setup_corner $hold $hold_corner $count [join $names {, }]]
  report_checks -path_delay max -corner $setup_corner -to $pin -fields {slew cap} -digits 1
  if {$hold < $hold_floor} {
    incr short
  }
}
foreach buffer $moved_clock {
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {$iterm eq [$buffer findITerm Y]} continue
    set inst [$iterm getInst]
    set sta_inst [sta::find_instance [$inst getName]]
    report_checks -path_delay max -corner $setup_corner -from $sta_inst -format full_clock_expanded
    report_checks -path_delay min -corner $hold_corner -from $sta_inst -format end
    report_checks -path_delay max -corner $setup_corner -to $sta_inst -format end
    report_checks -path_delay min -corner $hold_corner -to $sta_inst -format end
  }
}
foreach buffer $hold_buffers {
  report_checks -path_delay min -corner $hold_corner -through [sta::find_pin [[$buffer findITerm Y] getName]] -format end
  report_checks -path_delay max -corner $setup_corner -through [sta::find_pin [[$buffer findITerm Y] getName]] -format end
}
if {$short} {
  utl::error FLW 754 "$short rebuilt routes under $hold_floor ps of hold at $hold_corner"
}

if {[env_var_equals ECO_DRY_RUN 1]} {
  utl::info FLW 755 "dry run: nothing routed or written"
  exit 0
}

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

destroy_wires $touched
utl::info FLW 756 "[llength $repeaters] repeaters, [llength $hold_buffers] hold buffers and\
[llength $moved_clock] moved clock buffers in, $removed buffers out, [llength $swapped] swapped,\
[dict size $touched] nets to route"

finish_global_route
reroute_all
route_and_write eco_ports "the repeater ECO" $source_variant 757 758

estimate_touched
report_state 759 "after the repeater ECO, [dict size $touched] nets estimated"
