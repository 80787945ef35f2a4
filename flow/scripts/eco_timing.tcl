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

# the flow's own list of cells that repair may not use: it keeps every
# flop LVT and every scan flop and clock gate as placed
set_dont_use $::env(DONT_USE_CELLS)

# The resizer's database callbacks need the global router's state, even
# where no net is routed again.
global_route -start_incremental

# Round 1: threshold-voltage swaps alone.
# The LVT, RVT and SLVT twins of a cell have the same outline and the same
# pin shapes (the kit's LEFs differ only in the implant layers), so a swap
# leaves every wire where it is and the extracted parasitics still hold.
# Pin swaps and the last-gasp sizing are left out, since they change the
# connections or the outline. On the routed database of run r13 the swaps
# took setup from -19.2 ps to +1.4 ps with 12 cells.
# A faster cell can break hold on a short path through it: on r14 hold went
# from +10.3 to -14.2 ps. Each swapped cell on a path that then fails hold
# gets its old master back and is left alone in the next attempt.
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
proc swapped_cells {masters} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend cells $name
    }
  }
  return $cells
}
set held {}
for {set attempt 1} {$attempt <= 3} {incr attempt} {
  repair_timing -setup -setup_margin 0 -sequence vt_swap -skip_pin_swap -skip_last_gasp \
    -repair_tns $::env(TNS_END_PERCENT) -max_iterations $::env(UOC_ECO_SETUP_ROUNDS) -verbose
  set swapped [swapped_cells $masters]
  set culprits [dict create]
  foreach path [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max 0] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set name [get_full_name [get_cells -of_objects $pin]]
      if {$name in $swapped} {
        dict set culprits $name 1
      }
    }
  }
  puts "eco_timing: attempt $attempt, [llength $swapped] cells swapped, [dict size $culprits] of them on failing hold paths"
  if {[dict size $culprits] == 0} {
    break
  }
  foreach name [dict keys $culprits] {
    set cell [get_cells $name]
    replace_cell $cell [lindex [get_lib_cells */[dict get $masters $name]] 0]
    set_dont_touch $cell
    lappend held $cell
  }
}
global_route -end_incremental
set swapped [swapped_cells $masters]
foreach name $swapped {
  puts "eco_timing: swap $name [dict get $masters $name] -> [[[$block findInst $name] getMaster] getName]"
}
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
foreach cell $held {
  unset_dont_touch $cell
}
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
