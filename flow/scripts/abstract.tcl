# -----------------------------------------------------------------------------
# abstract.tcl
# Slice abstract and timing model, one corner a session
# -----------------------------------------------------------------------------

# With several corners loaded, every model takes the slow clock-to-output,
# so this session reads the Liberty of ABSTRACT_CORNER alone. The name
# differs from ORFS's own corner variable, which read_liberty.tcl unsets.
set model_corner $::env(ABSTRACT_CORNER)
set ::env(CORNERS) $model_corner

# The source SDC is read as sign-off reads it in functional mode, the clock
# port's driving cell included (see the view's clock pin below).
unset -nocomplain ::env(FLOW_SCAN_ENABLE_FREE)

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_STAGE).odb
if {$::env(ABSTRACT_STAGE) ne "3_place"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Scan enable is a constant only in functional mode. The view carries its
# arcs to the SE pins and clock-gate test enables, so that the top times the
# scan enable tree in shift mode through the slice; in functional mode the
# top's own case analysis holds the pin constant and disables them.
unset_case_analysis [get_ports scan_en]

# The routed slice is read with its extracted parasitics, a placed one with
# estimates.
set spef $::env(RESULTS_DIR)/$::env(ABSTRACT_STAGE).spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
}

# Source latency stays with the top.
set_clock_latency -source 0 [all_clocks]

set name $::env(DESIGN_NAME)
set view $::env(RESULTS_DIR)/${name}_${model_corner}.lib
write_timing_model -library_name ${name}_${model_corner} -cell_name $name $view.raw

# -----------------------------------------------------------------------------
# View corrections
# -----------------------------------------------------------------------------

# The driving cell stands for the top's clock tap. Its slew and its delay
# into the port wire, less its delay at no load, are in every arc, so the
# view's clock pin carries the sinks' capacitance alone; with the wire's
# 15 fF there, the top's tap would time that wire a second time.
set clock_sinks 0.0
foreach pin [get_pins -of_objects [get_nets core_clk]] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set port [get_lib_pins */$cell/[get_property $pin lib_pin_name]]
  set clock_sinks [expr {$clock_sinks + [get_property [lindex $port 0] capacitance]}]
}

# write_timing_model leaves the derates out, and the top derates no timing
# check, so each input's setup and hold are taken again from this session's
# derated paths, as the largest over its registers.
proc input_check {port side rf} {
  set largest ""
  foreach end [find_timing_paths -path_delay $side -${rf}_from $port \
                 -group_path_count 1000000 -endpoint_path_count 1] {
    if {![$end is_check]} {
      continue
    }
    set launch [get_property [lindex [get_property $end points] 0] arrival]
    set data [expr {[sta::time_sta_ui [$end data_arrival_time]] - $launch}]
    set clock [sta::time_sta_ui [$end target_clk_delay]]
    set check [sta::time_sta_ui [$end margin]]
    if {$side eq "min"} {
      set value [expr {$clock - $data + $check}]
    } else {
      set value [expr {$data - $clock + $check}]
    }
    if {$largest eq "" || $value > $largest} {
      set largest $value
    }
  }
  return $largest
}

set checks [dict create]
foreach port [all_inputs -no_clocks] {
  foreach {side type} {min hold max setup} {
    foreach rf {rise fall} {
      set value [input_check $port $side $rf]
      if {$value ne ""} {
        dict set checks [get_full_name $port],$type,$rf $value
      }
    }
  }
}

# Rewrite the view
set file [open $view.raw]
set lines [split [read -nonewline $file] \n]
close $file

set pin ""
set type ""
set rf ""
set rewritten 0
set file [open $view.new w]
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set type ""
  } elseif {[regexp {timing_type : (setup|hold)_rising;} $line -> type]} {
  } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> rf]} {
  } elseif {$type ne "" && [dict exists $checks $pin,$type,$rf]
            && [regsub {values\("[^"]*"\)} $line [format {values("%.5f")} [dict get $checks $pin,$type,$rf]] line]} {
    incr rewritten
  } elseif {$pin eq "core_clk" && [regsub {capacitance : [0-9.]+;} $line [format {capacitance : %.4f;} $clock_sinks] line]} {
  }
  puts $file $line
}
close $file
if {$rewritten == 0 || $rewritten != [dict size $checks]} {
  error "rewrote $rewritten of [dict size $checks] input checks in $view"
}
file rename -force $view.new $view
file delete $view.raw
puts "abstract: $rewritten input checks from derated paths, clock pin [format %.2f $clock_sinks] fF"

if {$model_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$name.lef
}
