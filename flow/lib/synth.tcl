# Yosys synthesis of both levels

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Blackbox the hardened partitions of a top level
if { [env_var_exists_and_non_empty SYNTH_BLACKBOXES] } {
  foreach module $::env(SYNTH_BLACKBOXES) {
    blackbox $module
  }
  hierarchy -check -top $::env(DESIGN_NAME)
}

# Keep modules above the minimum size as hierarchy
synth -run :fine
convert_liberty_areas
keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)
synth -flatten -run coarse:fine {*}$::env(SYNTH_ARGS)
synth -top $::env(DESIGN_NAME) -run fine: {*}$::env(SYNTH_ARGS)

chformal -remove
delete t:\$print
opt -purge

# Keep registers marked no_clock_gate on their enable muxes, since their
# enables arrive too late for a leaf gate's early clock
dffunmap -ce-only t:\$_DFFE_PP_ a:no_clock_gate %ci1 %i

# Gate the clock of wide enable registers. The test enable is tied low here
# and moved to scan_en when the scan flops go in.
clockgate -pos $::env(HRB_CLOCK_GATE) ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(HRB_CLOCK_GATE_MIN_FLOPS)
opt_clean

# Name each flop after the register it holds
splitnets
yosys rename -wire t:*DFF*

# Map flops from the first Vt only, so they stay LVT
if { [env_var_exists_and_non_empty LATCH_MAP_FILE] } {
  techmap -map $::env(LATCH_MAP_FILE)
}
set dff_lib [lindex $::env(WC_NLDM_DFF_LIB_FILE) 0]
dfflibmap -liberty $dff_lib {*}$lib_dont_use_args
opt
setundef -zero

log_cmd abc {*}$abc_args

splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Report and check
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
