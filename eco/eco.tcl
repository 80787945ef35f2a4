source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] port_slack.tcl]

# base database with the revision's constraints
# The database is read without its stored SDC, because OpenSTA may crash
# once an input delay with a reference pin is replaced.
read_db $::env(UOC_ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
source $::env(UOC_SDC)
set_propagated_clock [all_clocks]
# The route's constraints are written now, before the port-path repair
# below adds its false paths. Written at the end (up to 0ae4267), they
# carried those exceptions into the route session, whose critical-net
# global route then saw only the port paths as timed: on r21's revision it
# put the clock gates' enable net on 224 um of M7 (setup -181.9 ps).
orfs_write_sdc $::env(RESULTS_DIR)/5_eco_sized.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set routed [design_is_routed]
puts "eco: start [file normalize $::env(UOC_ECO_START)], routed $routed"

# parasitics: extracted when routed, else estimated
# The extraction runs in a session of its own (extract.tcl), since a
# detailed route in the session that extracted saw a marker at nearly every
# via.
if {$routed} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_eco_before.spef
  }
} else {
  estimate_parasitics -placement
}
report_port_slack before
report_worst_slack -max
report_worst_slack -min

# cells as they stand
source [file join [file dirname [info script]] .. flow scripts eco_states.tcl]
if {$routed} {
  remove_fillers
  global_route -start_incremental
}
set before [cell_states]
set connections [net_pins]

# micro-op queue pins to the east half of the south edge
# Every uq_ pin moves by one distance, a whole number of tracks, so that it
# keeps its order, its layer, its shape and its place on a track.
set die [$block getDieArea]
set core [$block getCoreArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set queue_pins {}
foreach bterm [$block getBTerms] {
  if {[string match uq_* [$bterm getName]]} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend queue_pins [list [$box xMin] $bterm $box [[$box getTechLayer] getName]]
      }
    }
  }
}
set queue_pins [lsort -integer -index 0 $queue_pins]
set pitches {}
foreach entry $queue_pins {
  set layer [[lindex $entry 2] getTechLayer]
  set grid [$block findTrackGrid $layer]
  set xs [$grid getGridX]
  dict set pitches [$layer getName] [expr {[lindex $xs 1] - [lindex $xs 0]}]
}
set pitch [tcl::mathfunc::max {*}[dict values $pitches]]
set shift [expr {$pitch * round(double($middle - [$core xMin]) / $pitch)}]
puts [format "eco: %d uq_ pins on %s move east by %.3f um" \
  [llength $queue_pins] [join [dict keys $pitches] /] [expr {double($shift) / $dbu}]]

foreach entry $queue_pins {
  lassign $entry x bterm box layer
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  set centre_x [expr {double([$box xMin] + $width / 2.0 + $shift) / $dbu}]
  set centre_y [expr {double([$box yMin] + $height / 2.0) / $dbu}]
  if {[$box xMin] + $shift <= $middle || [$box xMax] + $shift > [$die xMax]} {
    utl::error FLW 121 "[$bterm getName] would leave the east half of the south edge"
  }
  place_pin -pin_name [$bterm getName] -layer $layer -location [list $centre_x $centre_y] \
    -pin_size [list [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
  # reconnected so that incremental global routing takes the net as changed
  set net [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
}

# order and layer kept
set previous -1
foreach entry $queue_pins {
  set bterm [lindex $entry 1]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[$box xMin] <= $previous || [[$box getTechLayer] getName] ne [lindex $entry 3]} {
    utl::error FLW 122 "[$bterm getName] is out of order or off its layer after the move"
  }
  set previous [$box xMin]
}

# cells on the port paths
# Backwards from the outputs and forwards from the inputs, through
# combinational cells up to the port registers.
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]}]
}
set outputs {}
set inputs {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(uq_|pw_|redir_)} $name]} {
    continue
  }
  if {[$bterm getIoType] eq "OUTPUT"} {
    lappend outputs [$bterm getNet]
  } else {
    lappend inputs [$bterm getNet]
  }
}
set scope [dict create]
set registers [dict create]
set pending $outputs
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[dict exists $scope $name] || [dict exists $registers $name]} {
      continue
    }
    if {[is_register $inst]} {
      dict set registers $name $inst
      continue
    }
    dict set scope $name $inst
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend pending [$input getNet]
      }
    }
  }
}
set captures [dict create]
set pending $inputs
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[is_register $inst]} {
      dict set registers $name $inst
      dict set captures $name $inst
      continue
    }
    if {[dict exists $scope $name]} {
      continue
    }
    dict set scope $name $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}
puts "eco: [dict size $scope] cells and [dict size $registers] registers on the port paths"

# clock network
# Forwards from the clock ports through buffers, inverters and clock gates
# to the register and SRAM clock pins.
set clock_cells [dict create]
set clock_nets [dict create]
set pending [list [[$block findBTerm clk] getNet] [[$block findBTerm clk_ring] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[dict exists $clock_nets [$net getName]]} {
    continue
  }
  dict set clock_nets [$net getName] $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [is_register $inst] && ![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    set outputs_of [list]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend outputs_of [$output getNet]
      }
    }
    if {[llength $outputs_of] == 1} {
      dict set clock_cells [$inst getName] $inst
      lappend pending {*}$outputs_of
    }
  }
}
puts "eco: [dict size $clock_cells] clock cells on [dict size $clock_nets] clock nets are kept"

# cells that repair leaves alone
# Clock cells, clock nets and the SRAMs keep their masters, and every cell
# off the port paths keeps its place. The registers are not marked: hold
# repair stops on RSZ-3009 when the loads that it buffers are, and the
# flow's dont-use list already holds every scan flop and clock gate, so
# repair cannot resize them.
foreach net [dict values $clock_nets] {
  $net setDoNotTouch 1
}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $clock_cells $name] || [[$inst getMaster] isBlock]} {
    $inst setDoNotTouch 1
  }
  if {[dict exists $scope $name] || [dict exists $registers $name]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# port buffers to their pins
# Each moved port's buffer (the output's driver or the input's one load)
# goes to the first row under its new pin, so that the port net is short
# and the long wire east lies between the buffer and the port register,
# where repair below can size and split it. On r19's revision the buffers
# stayed at the old pins and drove about 127 um, routed up to 390 um, to the
# moved pins: 8 outputs missed setup by up to 75.3 ps and 214 pins missed
# the slew limit. Detailed placement below legalizes the moved buffers
# among the locked cells.
set first_row [lindex [$block getRows] 0]
foreach row [$block getRows] {
  if {[lindex [$row getOrigin] 1] < [lindex [$first_row getOrigin] 1]} {
    set first_row $row
  }
}
set row_y [lindex [$first_row getOrigin] 1]
set row_x [lindex [$first_row getOrigin] 0]
set site_width [[$first_row getSite] getWidth]
set port_buffers 0
foreach entry $queue_pins {
  set bterm [lindex $entry 1]
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set x [expr {$centre - [[$inst getMaster] getWidth] / 2}]
  set x [expr {$row_x + $site_width * round(double($x - $row_x) / $site_width)}]
  $inst setOrient [$first_row getOrient]
  $inst setLocation $x $row_y
  incr port_buffers
}
puts "eco: $port_buffers uq_ port buffers move to the first row under their pins"

# repair of the port paths, on estimated parasitics
estimate_parasitics -placement
report_port_slack moved
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# Slew and load repair is held to the nets of the port paths, so the nets
# elsewhere are marked for it alone. A port path's net longer than
# UOC_ECO_MAX_WIRE is split, since the estimate counts the straight length
# and the route can take a longer way through the south strip.
set open_nets [dict create]
foreach net [concat $outputs $inputs] {
  dict set open_nets [$net getName] 1
}
foreach inst [concat [dict values $scope] [dict values $registers]] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"
        && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      dict set open_nets [$net getName] 1
    }
  }
}
set closed_nets {}
foreach net [$block getNets] {
  if {![dict exists $open_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend closed_nets $net
  }
}
repair_design -max_wire_length $::env(UOC_ECO_MAX_WIRE) -verbose
foreach net $closed_nets {
  $net setDoNotTouch 0
}

# Timing repair sees the port paths alone. Paths to every register, clock
# gate and SRAM but the inputs' capture registers, paths to the other
# outputs and paths from the other inputs are false for it. Each exception
# names one list: a first version with one exception from every register to
# every register ran out of memory at 45 GB.
set other_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![regexp {^(uq_|pw_)} [get_full_name $port]]} {
    lappend other_inputs $port
  }
}
set other_ends {}
foreach port [all_outputs] {
  if {![regexp {^(uq_|pw_|redir_)} [get_full_name $port]]} {
    lappend other_ends $port
  }
}
set gates_and_srams [get_cells -hierarchical -filter "ref_name =~ ICG* || ref_name =~ fakeram*"]
foreach pin [concat [all_registers -data_pins] [get_pins -of_objects $gates_and_srams -filter "direction == input"]] {
  if {[get_property $pin name] in {CLK clk}} {
    continue
  }
  if {![dict exists $captures [[sta::sta_to_db_inst [$pin instance]] getName]]} {
    lappend other_ends $pin
  }
}
set_false_path -from $other_inputs
set_false_path -to $other_ends
repair_timing -setup -setup_margin $::env(UOC_ECO_SETUP_MARGIN) -max_passes $::env(UOC_ECO_PASSES) \
  -skip_gate_cloning -verbose
repair_timing -hold -hold_margin $::env(UOC_ECO_HOLD_MARGIN) -max_passes $::env(UOC_ECO_PASSES) -verbose

# The exceptions are not taken out again, because unset_path_exceptions
# also dropped some of the SDC's own. The session times nothing after this,
# and the results are timed in a fresh one.

# legalize new and resized cells alone
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"} {
    set now [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    if {[dict get $before $name] eq $now} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
check_placement -verbose

# touched cells
set after [cell_states]
set touched {}
dict for {name state} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $state} {
    lappend touched [$block findInst $name]
  }
}
set removed 0
dict for {name state} $before {
  if {![dict exists $after $name]} {
    incr removed
  }
}
puts "eco: [llength $touched] cells added, moved or resized, $removed removed"

if {!$routed} {
  orfs_write_db $::env(RESULTS_DIR)/5_eco_placed.odb
  puts "eco: the start database has no routing, so the ECO stops after placement"
  exit
}

# nets to route again
# Each moved port's net, each net on a new, moved or resized cell and each
# net whose pins changed loses its wires. So do the nets of the cells beside a touched cell in its row,
# whose old wires can leave a pin with no access point (DRT-1231) once the
# neighbour has changed.
# The clock nets keep their wires, since the tree is frozen: on r19's
# revision with the moved buffers, 26 clock nets of registers beside a
# touched cell lost theirs.
set ::cleared_nets {}
proc clear_wires {net} {
  if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    lappend ::cleared_nets $net
    return 1
  }
  return 0
}
set cleared 0
foreach bterm [$block getBTerms] {
  if {[string match uq_* [$bterm getName]]} {
    incr cleared [clear_wires [$bterm getNet]]
  }
}
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    incr cleared [clear_wires [$iterm getNet]]
  }
}
# a pin swap changes a net's pins and leaves the cell as it was
dict for {name pins} [net_pins] {
  if {![dict exists $connections $name] || [dict get $connections $name] ne $pins} {
    incr cleared [clear_wires [$block findNet $name]]
  }
}
set rows [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
proc clear_neighbours {cells halo} {
  upvar rows rows
  set cleared 0
  foreach inst $cells {
    set box [$inst getBBox]
    if {![dict exists $rows [$box yMin]]} {
      continue
    }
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
  return $cleared
}
incr cleared [clear_neighbours $touched [expr {$dbu / 2}]]
puts "eco: $cleared nets lose their wires"
global_route -end_incremental

# The route runs in sessions of its own (eco_route_loop.sh). In this
# session a detailed route that stopped on DRT-1231 left every net without
# wires and without guides (r14, r19), so the next attempt could not route
# the block.
orfs_write_db $::env(RESULTS_DIR)/5_eco_sized.odb
