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
proc report_eco {label} {
  puts "eco_timing: $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}
define_process_corner -ext_model_index 0 X
read_routed_parasitics $::env(RESULTS_DIR)/5_4_eco_before.spef
report_eco before

# The resizer's database callbacks need the global router's state, even
# where no net is routed again.
global_route -start_incremental

# Round 1: threshold-voltage swaps alone.
# The LVT, RVT and SLVT twins of a cell have the same outline and the same
# pin shapes (the kit's LEFs differ only in the implant layers), so a swap
# leaves every wire where it is and the extracted parasitics still hold.
# On the routed database of run r13 this took setup from -19.2 ps to
# +1.4 ps with 12 swaps.
repair_timing -setup -setup_margin 0 -sequence vt_swap -repair_tns $::env(TNS_END_PERCENT) \
  -max_iterations $::env(UOC_ECO_SETUP_ROUNDS) -verbose
global_route -end_incremental
report_eco "after threshold-voltage swaps"

set setup_met [expr {[sta::worst_slack_cmd max] >= 0}]
set hold_met [expr {[sta::worst_slack_cmd min] >= 0}]
if {$setup_met && $hold_met} {
  puts "eco_timing: met by threshold-voltage swaps; no wire changed"
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
  exit
}

# Round 2: sizing and buffers, then every signal net routed again.
# A detailed route in a fresh session routes every net that has a guide,
# on top of the wires that the database already holds: on run r13 that
# gave 2.4 million markers in the first iteration. So every wire goes and
# the whole block is routed again on its guides, which the incremental
# global route has brought up to date for the changed nets.
puts "eco_timing: setup met $setup_met, hold met $hold_met after the swaps; repairing with every move"
set block [ord::get_db_block]
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 0 -repair_tns $::env(TNS_END_PERCENT) \
  -max_iterations $::env(UOC_ECO_SETUP_ROUNDS) -verbose
repair_timing -hold -hold_margin $::env(UOC_ECO_HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose
global_route -end_incremental

set cleared 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "eco_timing: $cleared nets lose their wires and are routed again"

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [repair_antennas]} {incr round} {
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 124 "the timing ECO leaves unrouted nets"
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

read_routed_parasitics $::env(RESULTS_DIR)/5_4_eco.spef
report_eco "after repair and routing"

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
