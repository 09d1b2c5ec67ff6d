# -----------------------------------------------------------------------------
# loop_slack.tcl
# Window-update loop setup slack at SS
# -----------------------------------------------------------------------------

# Read by sta. LOOP_SIGNOFF names a slice sign-off folder (layout/final.v,
# parasitics/SS.spef), LOOP_MARGIN_PS the slack that the loop must keep.
# Exit 1 when the loop cannot be found or timed, 2 when it is short of the
# margin.

suppress_msg 1212

set root   [file normalize [file join [file dirname [info script]] ..]]
set folder [file normalize [expr {[info exists ::env(LOOP_SIGNOFF)] ? $::env(LOOP_SIGNOFF) : "$root/build/signoff/rob_slice"}]]
set margin [expr {[info exists ::env(LOOP_MARGIN_PS)] ? $::env(LOOP_MARGIN_PS) : 60}]
set flow   [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set kit    $flow/platforms/asap7/lib/NLDM

foreach file [list $folder/layout/final.v $folder/parasitics/SS.spef] {
  if {![file readable $file]} {
    error "LOOP ERROR: cannot read $file"
  }
}
puts "LOOP folder $folder"

# -----------------------------------------------------------------------------
# Libraries and netlist
# -----------------------------------------------------------------------------

# Sign-off reads its own copy of the sequential libraries, in which the
# clock-gate arcs carry no condition. That copy is read where the folder
# holds one, so the loop is timed with the same arcs.
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set file [lindex [glob $kit/asap7sc7p5t_${group}_${vt}_SS_nldm_*] 0]
    if {[file exists $folder/liberty$file]} {
      set file $folder/liberty$file
    }
    read_liberty $file
  }
}
foreach sram {fakeram7_256x32 fakeregfile_32x46 fakeregfile_64x64} {
  read_liberty $kit/$sram.lib
}

read_verilog $folder/layout/final.v
link_design rob_slice

# -----------------------------------------------------------------------------
# Loop start and end pins
# -----------------------------------------------------------------------------

# The names are those that synthesis gives the RTL registers of
# window_update and context_store in the flat netlist (NAME[bit]$_DFF...).
#
#   banks    Context store macros. Their read data is the stored copy of the
#            window context, read one cycle ahead.
#   bypass   Write-back registers (older_*), the hit flags that select among
#            the sources, the stored window valid bit and fragment kinds, and
#            the store's bank select and bypass flag, which gate the macro
#            data into the merge.
#   parts    The new window state as registered parts (newest). It is
#            assembled into the context word that feeds the merge as the
#            newest write-back source, so it both starts and ends the loop.
#
# The loop ends at the D pins of the parts, because the decision writes
# nothing else. The older write-back registers and the store's write port
# take the assembled word with no decision logic in between.
set groups {
  banks  {^u_context_store/g_bank\[\d+\]\.u_sram/u_macro$}
  bypass {^u_window_update/(older_context|older_frags|older_live|hit_newest|hit_older|hit_none|stored_live|stored_frags)(\[\d+\])?\$|^u_context_store/(read_bank|read_taken)(\[\d+\])?\$}
  parts  {^u_window_update/newest\[\d+\]\$}
}

set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  set instance [get_full_name [get_cells -of_objects $pin]]
  dict for {group pattern} $groups {
    if {[regexp $pattern $instance]} {
      dict lappend clock_pins $group $pin
      dict set group_of $instance $group
    }
  }
}

set ends {}
foreach pin [all_registers -data_pins] {
  set name [get_full_name $pin]
  if {[regexp [dict get $groups parts] [file dirname $name]] && [file tail $name] eq "D"} {
    lappend ends $pin
  }
}

set counts {}
dict for {group pattern} $groups {
  set count [expr {[dict exists $clock_pins $group] ? [llength [dict get $clock_pins $group]] : 0}]
  if {$count == 0} {
    error "LOOP ERROR: no $group start pins match $pattern"
  }
  lappend counts "$group $count"
}
# Four banks, one read port each
if {[llength [dict get $clock_pins banks]] != 4} {
  error "LOOP ERROR: expected 4 context banks, found [llength [dict get $clock_pins banks]]"
}
if {[llength $ends] != [llength [dict get $clock_pins parts]]} {
  error "LOOP ERROR: [llength [dict get $clock_pins parts]] state-part registers but [llength $ends] D pins"
}
puts "LOOP starts [join $counts {, }], ends [llength $ends]"

# -----------------------------------------------------------------------------
# Parasitics and constraints
# -----------------------------------------------------------------------------

# The flow's own variants of the SDC must stay off, as at sign-off
unset -nocomplain ::env(FLOW_TIMING_MODEL) ::env(FLOW_SCAN_ENABLE_FREE)
foreach {name value} {SIGNOFF_CORNER SS SIGNOFF_ROLE slow SIGNOFF_MODE func} {
  set ::$name $value
  set ::env($name) $value
}

read_spef $folder/parasitics/SS.spef
set ::clock_tree_built 1
cd $root
source constraints/rob_slice_func.sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation

# The SDC asks for clock arrivals, after which the timer keeps each net's
# reduced model. The SPEF is read again so that the final loads are used.
read_spef $folder/parasitics/SS.spef

set period [get_property [get_clocks core_clk] period]
puts [format "LOOP design worst setup %.1f ps (every path, func SS)" [worst_slack -max]]

# -----------------------------------------------------------------------------
# Loop paths
# -----------------------------------------------------------------------------

# Path ends live only until the timer is next asked for anything, a pin's
# arrival included. Each path is therefore read whole first (read_path), and
# the launch clock arrivals are looked up afterwards (split_path).
proc read_path {end} {
  global clock_pins group_of

  set slack [get_property $end slack]
  if {![string is double -strict $slack] || abs($slack - [$end slack] * 1e12) > 0.01} {
    error "LOOP ERROR: unreadable slack on [get_full_name [$end pin]]"
  }
  if {![$end is_check] || [$end check_role] ne "setup"} {
    error "LOOP ERROR: path to [get_full_name [$end pin]] has no setup check"
  }

  # Pins run from the endpoint back to the clock source
  set pins [[$end path] pins]
  set start [get_full_name [get_property $end startpoint]]
  set at [lsearch -exact [lmap pin $pins { get_full_name $pin }] $start]
  set launch_pin [lindex $pins [expr {$at + 1}]]
  set instance [get_full_name [get_cells -of_objects $launch_pin]]
  if {$at < 0 || ![dict exists $group_of $instance] || $launch_pin ni [dict get $clock_pins [dict get $group_of $instance]]} {
    error "LOOP ERROR: path to [get_full_name [$end pin]] starts outside the loop ($start)"
  }

  set entry ""
  set arrival ""
  foreach point [get_property $end points] {
    set arrival [get_property $point arrival]
    if {$entry eq "" && [string match u_window_update/* [get_full_name [get_property $point pin]]]} {
      set entry $arrival
    }
  }
  if {$entry eq ""} {
    error "LOOP ERROR: path from $start never enters window_update"
  }

  set required [expr {[$end data_required_time] * 1e12}]
  if {abs($required - $arrival - $slack) > 0.01} {
    error "LOOP ERROR: arrival and slack disagree on [get_full_name [$end pin]]"
  }
  return [list slack $slack group [dict get $group_of $instance] start $instance \
            end [get_full_name [get_cells -of_objects [$end pin]]] launch_pin $launch_pin \
            entry $entry arrival $arrival required $required capture [expr {[$end target_clk_delay] * 1e12}]]
}

# Clock skew, context read (launch clock pin to the first pin in
# window_update), decision (on to the D pin) and setup (library setup plus
# uncertainty, less reconvergence pessimism), in ps
proc split_path {path} {
  global period
  dict with path {
    set launch [get_property $launch_pin arrival_max_rise]
    if {![string is double -strict $launch]} {
      error "LOOP ERROR: no clock arrival at $start"
    }
    return [list slack $slack group $group start $start end $end skew [expr {$capture - $launch}] \
              read [expr {$entry - $launch}] decision [expr {$arrival - $entry}] \
              setup [expr {$period + $capture - $required}]]
  }
}

# Worst path from each start group
set group_paths {}
foreach group [dict keys $groups] {
  set found [find_timing_paths -from [dict get $clock_pins $group] -to $ends -path_delay max -group_path_count 1]
  if {[llength $found] == 0} {
    error "LOOP ERROR: no timed path from the $group starts to the state parts"
  }
  lappend group_paths [read_path [lindex $found 0]]
}

# Ten worst endpoints
set starts [concat {*}[dict values $clock_pins]]
set worst_paths [lmap end [find_timing_paths -from $starts -to $ends -path_delay max \
                             -group_path_count 10 -endpoint_path_count 1] { read_path $end }]
if {[llength $worst_paths] == 0} {
  error "LOOP ERROR: no timed path from the loop starts to the state parts"
}

set format "%8.1f %6.1f %6.1f %9.1f %6.1f  %-7s %-42s %s"
puts ""
puts "Worst path from each start group"
puts [format [string map {.1f s} $format] Slack Skew Read Decision Setup Group Start End]
foreach path $group_paths {
  set row [split_path $path]
  dict with row {
    puts [format $format $slack $skew $read $decision $setup $group $start $end]
  }
}

puts ""
puts "Ten worst loop endpoints"
puts [format [string map {.1f s} $format] Slack Skew Read Decision Setup Group Start End]
foreach path $worst_paths {
  set row [split_path $path]
  dict with row {
    puts [format $format $slack $skew $read $decision $setup $group $start $end]
  }
}
puts "(ps; slack = period [format %.0f $period] + skew - read - decision - setup)"

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

set worst [dict get [lindex $worst_paths 0] slack]
puts ""
if {$worst >= $margin} {
  puts [format "LOOP SLACK %.1f ps, margin %s ps met" $worst $margin]
  exit 0
}
puts [format "LOOP SLACK %.1f ps, margin %s ps, short by %.1f ps" $worst $margin [expr {$margin - $worst}]]
exit 2
