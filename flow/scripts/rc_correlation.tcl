# parasitics and slack of one routed design two ways, each in a session of
# its own: as the flow estimates them from the global route, and as extracted
# from the detailed route
source $::env(SCRIPTS_DIR)/load.tcl
set out $::env(UOC_RC_OUT)
set step $::env(UOC_RC_STEP)
file mkdir $out

if {$step eq "estimate"} {
  load_design 5_1_grt.odb 5_1_grt.sdc
} else {
  load_design 5_route.odb 5_route.sdc
}
set ::clock_tree_built 1
source $::env(UOC_SDC)
set_propagated_clock [all_clocks]

if {$step eq "estimate"} {
  estimate_parasitics -global_routing -spef_file $out/estimate.spef
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $out/extracted.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $out/extracted.spef
  }
  write_def $out/routed.def
}

# endpoint slack, setup at the slow corner and hold at the fast one
report_checks -path_delay max -corner slow -group_path_count 5000 -endpoint_path_count 1 \
  -format end > $out/setup_$step.txt
report_checks -path_delay min -corner fast -group_path_count 20000 -endpoint_path_count 1 \
  -format end > $out/hold_$step.txt
