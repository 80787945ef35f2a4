set eco_database 5_route.odb
source [file join [file dirname [info script]] eco_load.tcl]
report_eco before

# the flow's own list of cells that repair may not use: it keeps every
# flop LVT and every scan flop and clock gate as placed
set_dont_use $::env(DONT_USE_CELLS)

# The resizer's callbacks need the global router's state (without it,
# repair_timing stops with a segmentation fault in addDirtyNet), and those
# callbacks take the wires off every net of a swapped cell. So this session
# only chooses the swaps, and eco_apply.tcl makes them on the routed
# database, whose wires all stay.
global_route -start_incremental

# Round 1: threshold-voltage swaps alone.
# The LVT, RVT and SLVT twins of a cell have the same outline and the same
# pin shapes (the kit's LEFs differ only in the implant layers), so a swap
# moves no cell and leaves the neighbours' wires alone. Pin swaps and the
# last-gasp sizing are left out, since they change the connections or the
# outline. On the routed database of run r13 the swaps took setup from
# -19.2 ps to +1.4 ps with 12 cells.
# A faster cell can break hold on a short path through it: on r14 hold went
# from +10.3 to -14.2 ps. Each swapped cell on a path that then fails hold
# gets its old master back and is left alone in the next attempt.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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
      set name [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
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
report_eco "after threshold-voltage swaps"

set swapped [swapped_cells $masters]
set stream [open $::env(RESULTS_DIR)/5_4_eco_swaps.tsv w]
foreach name $swapped {
  set master [[[$block findInst $name] getMaster] getName]
  puts "eco_timing: swap $name [dict get $masters $name] -> $master"
  puts $stream "$name\t$master"
}
close $stream
puts "eco_timing: [llength $swapped] cells swapped"

set setup_met [expr {[sta::worst_slack_cmd max] >= 0}]
set hold_met [expr {[sta::worst_slack_cmd min] >= 0}]
puts "eco_timing: setup met $setup_met, hold met $hold_met"

