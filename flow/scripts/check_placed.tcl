# -----------------------------------------------------------------------------
# check_placed.tcl
# Fail on open constraints, bad macros and open supplies
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(FLOW_CHECK_ODB) 2_floorplan.sdc

set block [ord::get_db_block]
set failures {}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# The source SDC was read when the netlist was loaded; any name that
# matched nothing was logged there.
set log [open $::env(LOG_DIR)/1_synth.log]
foreach line [split [read $log] \n] {
  if {[regexp {\[WARNING STA-\d+\] (port|pin|cell|instance|clock|net|library) '[^']*' not found} $line]} {
    lappend failures "constraint matches nothing: $line"
  }
}
close $log

set report $::env(REPORTS_DIR)/check_setup.rpt
if {![check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -loops \
        -generated_clocks -multiple_clock > $report]} {
  lappend failures "check_setup: [string trim [exec cat $report]]"
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    if {![$inst isFixed]} {
      lappend failures "macro $name is not fixed"
    }
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is open"
      }
    }
  }
}
# The grid itself was checked when it was built (check_grid.tcl).
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && ![llength [$net getBTerms]]} {
    lappend failures "supply net [$net getName] has no pin"
  }
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  utl::error FLW 940 "[llength $failures] placement checks failed"
}
puts "placement checks passed: constraints, [llength $macros] macros, supplies"
