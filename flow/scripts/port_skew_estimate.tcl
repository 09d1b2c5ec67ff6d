# -----------------------------------------------------------------------------
# port_skew_estimate.tcl
# Port-register clock arrivals of a top stage against the mean of core_clk
# -----------------------------------------------------------------------------

# An estimate for judging the tree before routing, not a sign-off check:
# each core_clk register's arrival at SS, midway between early and late, and
# their mean, as the budgets' helper /opt/signoff/sdc.tcl measures them; then
# the registers that capture from an input or launch to an output, by group,
# against that mean. The stage's SPEF is read where it exists, placement
# estimates otherwise. Scan enable is left free in the flow's SDC, so its
# paths are left out, as functional mode holds it constant.

set ::env(CORNERS) slow
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(SKEW_STAGE)
load_design $stage.odb $stage.sdc
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimates"
}
source $::env(SKEW_HELPER)

lassign [::clock_arrival::measure core_clk] name pins means
if {![dict size $means]} {
  error "port skew: core_clk reaches no register with a propagated clock"
}
set corner [lindex [dict keys $means] 0]
set mean [dict get $means $corner]
puts [format "PORT SKEW %s, %s: mean %.1f ps over %d core_clk registers" \
  $stage $parasitics [expr {$mean * 1e12}] [dict size $pins]]

set ports {}
foreach port [get_ports *] {
  set port_name [get_full_name $port]
  if {[string match *clk* $port_name] || $port_name eq "scan_en"} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    foreach path [find_timing_paths -path_delay min_max -from $port -group_path_count 100000 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint] {
      dict set ports [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
    }
  } else {
    foreach path [find_timing_paths -path_delay min_max -to $port -group_path_count 100000 \
                    -endpoint_path_count 100000] {
      set start [get_property $path startpoint]
      if {![get_property $start is_port]} {
        dict set ports [get_full_name [get_cells -of_objects $start]] 1
      }
    }
  }
}
if {![dict size $ports]} {
  error "port skew: no register captures from an input or launches to an output"
}

set limit [expr {$::env(SKEW_LIMIT_PS)}]
set over 0
set worst 0.0
set worst_name ""
set groups {}
dict for {pin corners} $pins {
  set instance [get_full_name [$pin instance]]
  if {![dict exists $ports $instance]} {
    continue
  }
  set offset [expr {([dict get $corners $corner] - $mean) * 1e12}]
  if {abs($offset) > $limit} {
    incr over
  }
  if {abs($offset) > abs($worst)} {
    set worst $offset
    set worst_name $instance
  }
  regsub {\[.*} $instance {} group
  regsub {\$.*} $group {} group
  dict lappend groups $group $offset
}
puts [format "PORT SKEW worst %+.1f ps at %s; %d of %d port registers beyond %.2f ps" \
  $worst $worst_name $over [dict size $ports] $limit]
dict for {group offsets} $groups {
  puts [format "  %-40s %5d  from %+7.1f to %+7.1f ps, mean %+7.1f" $group [llength $offsets] \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] \
    [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]]
}
