source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# coarse, keeping every module
synth -run :fine
keep_hierarchy
synth -flatten -run coarse:fine {*}[env_var_or_empty SYNTH_ARGS]
synth -top $::env(DESIGN_NAME) -run fine: {*}[env_var_or_empty SYNTH_ARGS]
chformal -remove
delete t:\$print

# inferred clock gates
# Each gate is first a placeholder cell, so that its test pin can be tied to scan_en
# without touching the gates that uoc_clock_gate instantiates.
clockgate -pos uoc_inferred_gate ENA:CLK:GCLK -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
add -global_input scan_en 1
foreach entry [split [string trim [tee -q -s result.string select -list t:uoc_inferred_gate]] "\n"] {
  if {$entry eq ""} continue
  set slash [string first / $entry]
  yosys cd [string range $entry 0 [expr {$slash - 1}]]
  connect -port [string range $entry [expr {$slash + 1}] end] SE scan_en
  yosys cd ..
}
chtype -set $::env(CLOCK_GATE_CELL) t:uoc_inferred_gate

# register names
# Every flop is named after its own bit, so that equivalence matches registers by name.
# Yosys imports its rename command as renames, because Tcl has a rename of its own.
splitnets
renames -wire t:*DFF*
opt -purge

# flops and latches
if {[env_var_exists_and_non_empty LATCH_MAP_FILE]} {
  techmap -map $::env(LATCH_MAP_FILE)
}
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# logic
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# reports and netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
