source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set ::clock_tree_built 1
source $::env(UOC_SDC)
set_propagated_clock [all_clocks]

# routed parasitics per corner
proc read_routed_parasitics {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
define_process_corner -ext_model_index 0 X
read_routed_parasitics $::env(RESULTS_DIR)/5_4_eco_before.spef
puts "eco_timing: before"
report_worst_slack -max
report_worst_slack -min
report_tns

# placement before repair
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# repair on the routed parasitics
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 0 -repair_tns $::env(TNS_END_PERCENT) \
  -max_iterations $::env(UOC_ECO_SETUP_ROUNDS) -verbose

# Hold is repaired on the extracted parasitics with a small margin.
repair_timing -hold -hold_margin $::env(UOC_ECO_HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose

# The router keeps the old wires of a net whose pin has moved, so every net
# on a new, moved or resized cell loses its wires and is routed again.
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr touched
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "eco_timing: $touched cells added, moved or resized"
global_route -end_incremental

# detailed route of the changed nets
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args
if {[repair_antennas]} {
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

read_routed_parasitics $::env(RESULTS_DIR)/5_4_eco.spef
puts "eco_timing: after"
report_worst_slack -max
report_worst_slack -min
report_tns

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
