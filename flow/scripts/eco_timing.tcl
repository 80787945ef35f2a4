source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set ::clock_tree_built 1
source $::env(UOC_SDC)
set_propagated_clock [all_clocks]

# Routed parasitics, extracted by extract.tcl in a session of its own: a
# session that extracts and then routes saw a marker at nearly every via.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_before.spef
}
proc report_eco {label} {
  puts "eco_timing: $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}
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
# moves no cell and leaves the neighbours' wires alone. Pin swaps and the
# last-gasp sizing are left out, since they change the connections or the
# outline. On the routed database of run r13 the swaps took setup from
# -19.2 ps to +1.4 ps with 12 cells. The nets of a swapped cell still lose
# their wires to the global router's callbacks and are routed again below.
# A faster cell can break hold on a short path through it: on r14 hold went
# from +10.3 to -14.2 ps. Each swapped cell on a path that then fails hold
# gets its old master back and is left alone in the next attempt.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return $states
}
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
set met [expr {$setup_met && $hold_met}]
if {$met} {
  puts "eco_timing: met by threshold-voltage swaps"
} else {
  # Round 2: sizing and hold buffers, and the changed nets routed again.
  # Rebuffering, buffer removal and gate cloning are left out: in a fresh
  # session the resizer builds a net's buffer tree from global routes that
  # the incremental router does not hold (RSZ-0074 on r14, and a segmentation
  # fault in the buffer removal's slew estimate).
  puts "eco_timing: setup met $setup_met, hold met $hold_met after the swaps; sizing and hold buffers"
  foreach cell $held {
    unset_dont_touch $cell
  }
  proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
      set names {}
      foreach iterm [$net getITerms] {
        lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
      dict set pins [$net getName] [lsort $names]
    }
    return $pins
  }
  remove_fillers
  set before [cell_states]
  set connections [net_pins]
  global_route -start_incremental
  repair_timing -setup -setup_margin 0 -skip_buffering -skip_buffer_removal -skip_gate_cloning -repair_tns $::env(TNS_END_PERCENT) \
    -max_iterations $::env(UOC_ECO_SETUP_ROUNDS) -verbose
  repair_timing -hold -hold_margin $::env(UOC_ECO_HOLD_MARGIN) -verbose

  # only new and resized cells are legalized; a swap between
  # threshold-voltage twins keeps the outline
  proc same_outline {a b} {
    return [expr {[regsub {_ASAP7_75t_[A-Z]+$} $a {}] eq [regsub {_ASAP7_75t_[A-Z]+$} $b {}]}]
  }
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    lassign [dict get $before $name] location orient master
    if {$location eq [$inst getLocation] && [same_outline $master [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Nets to route again: those of every new, moved or resized cell, and those
  # of the cells beside them in the row, whose old wires can leave a pin with
  # no access point (DRT-1231) once the neighbour has changed. A swap between
  # threshold-voltage twins keeps its wires.
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    if {![dict exists $before $name]} {
      lappend touched $inst
      continue
    }
    lassign [dict get $before $name] location orient master
    if {$location ne [lindex $now 0] || $orient ne [lindex $now 1] || ![same_outline $master [lindex $now 2]]} {
      lappend touched $inst
    }
  }
  set cleared 0
  proc clear_wires {net} {
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      return 1
    }
    return 0
  }
  set rows [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set halo [expr {$dbu / 2}]
  foreach inst $touched {
    foreach iterm [$inst getITerms] {
      incr cleared [clear_wires [$iterm getNet]]
    }
    set box [$inst getBBox]
    foreach entry [dict get $rows [$box yMin]] {
      lassign $entry low high neighbour
      if {$high < [$box xMin] - $halo || $low > [$box xMax] + $halo} {
        continue
      }
      foreach iterm [$neighbour getITerms] {
        incr cleared [clear_wires [$iterm getNet]]
      }
    }
  }
  # A pin swap changes a net's pins and leaves the cell as it was.
  dict for {name pins} [net_pins] {
    if {![dict exists $connections $name] || [dict get $connections $name] ne $pins} {
      incr cleared [clear_wires [$block findNet $name]]
    }
  }
  puts "eco_timing: [llength $touched] cells added, moved or resized; $cleared nets lose their wires"
  global_route -end_incremental

}

# The global router's callbacks take the wires off every net whose cell the
# resizer changed, even for a swap between twins, so whatever has no wires
# now is routed again; with none, the database is written as it is.
set unwired 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unwired
  }
}
puts "eco_timing: $unwired nets without wires"
if {$unwired == 0} {
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
  exit
}

source [file join [file dirname [info script]] eco_route.tcl]
eco_route $::env(REPORTS_DIR)/5_4_eco_drc.rpt $::env(LOG_DIR)/5_4_eco.log
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
