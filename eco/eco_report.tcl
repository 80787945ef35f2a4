source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] port_slack.tcl]

read_db $::env(UOC_ECO_RESULT)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
source $::env(UOC_SDC)
set_propagated_clock [all_clocks]

if {[design_is_routed]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_eco_after.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_eco_after.spef
  }
} else {
  estimate_parasitics -placement
}
report_port_slack after
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
orfs_write_sdc [file rootname $::env(UOC_ECO_RESULT)].sdc
