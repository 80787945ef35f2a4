# Round 2 of the timing ECO: sizing and hold buffers on the database with
# the swaps of eco_swaps.tcl and eco_hold.tcl, and the changed nets routed
# again.
# Rebuffering, buffer removal and gate cloning are left out: in a fresh
# session the resizer builds a net's buffer tree from global routes that the
# incremental router does not hold (RSZ-0074 on r14, and a segmentation fault
# in the buffer removal's slew estimate).
set eco_database 5_4_eco_held.odb
source [file join [file dirname [info script]] eco_load.tcl]
report_eco "after threshold-voltage swaps"

set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] eco_states.tcl]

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

# the route runs in sessions of its own, after eco_clear_pins.py
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_sized.odb
