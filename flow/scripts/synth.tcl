# -----------------------------------------------------------------------------
# synth.tcl
# Hierarchical synthesis to scan-ready flops
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil

hierarchy -check -top $::env(DESIGN_NAME)

set synth_dont_use {}
foreach cell [env_var_or_empty SYNTH_DONT_USE] {
  lappend synth_dont_use -dont_use $cell
}

# -----------------------------------------------------------------------------
# Coarse synthesis, one module per RTL module
# -----------------------------------------------------------------------------

synth -top $::env(DESIGN_NAME) -run :fine
keep_hierarchy
synth -top $::env(DESIGN_NAME) -flatten -run coarse:fine {*}$::env(SYNTH_ARGS)
synth -top $::env(DESIGN_NAME) -run fine: {*}$::env(SYNTH_ARGS) \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

chformal -remove
delete t:\$print
renames -wire
opt -purge

# -----------------------------------------------------------------------------
# Clock gates
# -----------------------------------------------------------------------------

# Registers that share an enable get one integrated gate. Its test enable is
# tied low here and moved to scan_en by the scan swap.
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# -----------------------------------------------------------------------------
# Mapping
# -----------------------------------------------------------------------------

techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args {*}$synth_dont_use
opt
setundef -zero
log_cmd abc {*}$abc_args {*}$synth_dont_use
splitnets
opt_clean -purge

hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Hardened blocks are instantiated without overrides, and the netlist
# reader takes no parameters on them.
foreach module [env_var_or_empty SYNTH_BLACKBOXES] {
  set dump [tee -q -s result.string dump t:$module]
  foreach {match name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
    setparam -unset $name t:$module
  }
}

# -----------------------------------------------------------------------------
# Reports and netlist
# -----------------------------------------------------------------------------

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
