# a routed database of the timing ECO, with the parasitics extracted before
# it in a session of their own (a session that extracts and then routes saw
# a marker at nearly every via); threshold-voltage swaps keep every wire, so
# those parasitics hold for the swapped databases too
source $::env(SCRIPTS_DIR)/load.tcl
load_design $eco_database 5_route.sdc
set ::clock_tree_built 1
source $::env(UOC_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_before.spef
}

proc report_eco {label} {
  puts "eco_timing: $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}
