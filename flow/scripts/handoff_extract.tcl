# -----------------------------------------------------------------------------
# handoff_extract.tcl
# Hand-off parasitics and pin list of a routed level
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# The kit ships one set of RCX rules (model 0), so this one extraction
# stands for every corner, as in the flow's final report.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef

if {![info exists ::env(HANDOFF_PINS)]} {
  exit
}

# -----------------------------------------------------------------------------
# Pin list
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set die [$block getDieArea]

proc microns {value} {
  format %.3f [ord::dbu_to_microns $value]
}

# Signal pins by edge; supply pins are area pins over the grid.
set rows {}
set supply_shapes 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set direction [string tolower [$bterm getIoType]]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$supply} {
        set edge area
        incr supply_shapes
      } elseif {[$box yMax] == [$die yMax]} {
        set edge north
      } elseif {[$box yMin] == [$die yMin]} {
        set edge south
      } elseif {[$box xMin] == [$die xMin]} {
        set edge west
      } elseif {[$box xMax] == [$die xMax]} {
        set edge east
      } else {
        utl::error FLW 990 "pin $name at ([microns $x], [microns $y]) lies on no die edge"
      }
      lappend rows [list $name $direction $edge $layer [microns $x] [microns $y]]
    }
  }
}

# Every signal pin must stand where the pin file put it: on its layer, at
# its coordinate along the edge.
set planned [dict create]
set file [open $::env(IO_CONSTRAINTS)]
foreach line [split [read $file] \n] {
  if {[regexp {place_pin -pin_name \{(\S+)\}\s+-layer (\S+) -location \{(\S+) (\S+)\}} $line -> name layer x y]} {
    dict set planned $name [list $layer $x $y]
  }
}
close $file

set checked 0
foreach row $rows {
  lassign $row name direction edge layer x y
  if {$edge eq "area"} {
    continue
  }
  if {![dict exists $planned $name]} {
    utl::error FLW 991 "pin $name is not in the pin file $::env(IO_CONSTRAINTS)"
  }
  lassign [dict get $planned $name] planned_layer planned_x planned_y
  if {$edge in {north south}} {
    set offset [expr {abs($x - $planned_x)}]
  } else {
    set offset [expr {abs($y - $planned_y)}]
  }
  if {$layer ne $planned_layer || $offset > 0.0005} {
    utl::error FLW 992 "pin $name is on $layer at ($x, $y), the pin file puts it on $planned_layer at ($planned_x, $planned_y)"
  }
  incr checked
}
if {$checked != [dict size $planned]} {
  utl::error FLW 993 "$checked pins of the layout against [dict size $planned] in the pin file"
}

set file [open $::env(HANDOFF_PINS) w]
puts $file "name,direction,edge,layer,x_um,y_um"
foreach row [lsort -index 0 -dictionary [lsort -index 4 -real $rows]] {
  puts $file [join $row ,]
}
close $file
utl::info FLW 994 "pin list: $checked signal pins where the pin file puts them, $supply_shapes supply pin shapes"
