# Slew repair of the ECO revision on its routed database, judged on the
# parasitics extracted from that route.
#
# The port-path repair in eco.tcl splits nets by their straight length on
# placement estimates. On run r24 the routed revision then had 343 pins over
# the slew limit at SS (worst 713 ps against 320 ps), on 218 nets into the
# moved uq_ port buffers, the base's repair buffers of those paths and the
# aligner's port logic. Those nets were routed 2 to 2.6 times their straight
# length (median 190 um), round the SRAMs between the aligner and the moved
# pins, so a split by straight length left them too long.
#
# This session
#  1. reads the extraction of the routed revision (extract.tcl, in a session
#     of its own) and lists every net with a pin over
#     (1 - UOC_ECO_FIX_MARGIN/100) of its slew limit at any loaded corner;
#  2. moves every output buffer that stands more than UOC_ECO_OUTPUT_REACH
#     from its pin (the uq_ ones excepted, which eco.tcl has put under their
#     pins) to the core's edge beside the pin, and lists its input net;
#  3. puts one repeater on each listed net, half-way along its route
#     (route_midpoints.py), or half-way between driver and buffer for a moved
#     output buffer, so that each half carries half the wire;
#  4. legalizes the new and moved cells with every other cell locked, and
#     takes the wires off the changed nets and their row neighbours' nets,
#     for eco_route_loop.sh to route.
# With no net listed it writes nothing, and the stage leaves the routed
# database as it is.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set ::clock_tree_built 1
source $::env(UOC_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(UOC_ECO_FIX_STEM)_before.spef
}
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] .. flow scripts eco_states.tcl]
source [file join [file dirname [info script]] .. flow scripts eco_legalize.tcl]

proc report_repair {label} {
  puts "eco_repair: $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  puts "eco_repair: slew violations [sta::max_slew_violation_count], load violations [sta::max_capacitance_violation_count]"
}
report_repair "routed revision, extracted parasitics"
remove_fillers
set before [cell_states]
set connections [net_pins]

# 1. nets to repair
# The slew limit is the libraries' (the SDC sets none); it is read from the
# report of the worst pin and tightened by the margin for the listing.
set margin [expr {$::env(UOC_ECO_FIX_MARGIN) / 100.0}]
proc violator_lines {text} {
  set pins {}
  foreach line [split $text "\n"] {
    if {[string match *VIOLATED* $line]} {
      if {![regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)\s*$} $line -> pin]} {
        utl::error FLW 131 "eco_repair: unparsed report line: $line"
      }
      lappend pins $pin
    }
  }
  return $pins
}
set report_file $::env(REPORTS_DIR)/$::env(UOC_ECO_FIX_STEM)_limits.rpt
report_check_types -max_slew -max_capacitance > $report_file.worst
set stream [open $report_file.worst]
set text [read $stream]
close $stream
if {![regexp {max slew\s+Pin\s+Limit\s+Slew\s+Slack\s+-+\s+\S+\s+([0-9.]+)} $text -> slew_limit]} {
  utl::error FLW 132 "eco_repair: no slew limit in the report of the worst pin ($report_file.worst)"
}
set listing_limit [expr {(1.0 - $margin) * $slew_limit}]
set_max_transition $listing_limit [current_design]
report_check_types -max_slew -max_capacitance -violators > $report_file
set_max_transition $slew_limit [current_design]
set stream [open $report_file]
set pins [violator_lines [read $stream]]
close $stream
puts "eco_repair: slew limit $slew_limit, listing limit $listing_limit, [llength $pins] pins listed"

set open_nets [dict create]
foreach name $pins {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    utl::error FLW 133 "eco_repair: no pin $name"
  }
  set net [$pin net]
  if {$net eq "NULL"} {
    continue
  }
  set net [sta::sta_to_db_net $net]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  dict set open_nets [$net getName] [$pin net]
}
puts "eco_repair: [dict size $open_nets] nets over the listing limit"

# 1b. output buffers far from their pins
# The hand-off Liberty puts an output's load at its driver, so an output
# buffer far from its pin leaves the wire between them out of the model's
# arc: on r24 the revision's view check failed at SS on ring_data_out
# (8.7 ps against 8.5 ps allowed), whose buffer stood 127 um from the pin.
# Every output buffer (other than the uq_ ones, which eco.tcl has put under
# their pins) that stands more than UOC_ECO_OUTPUT_REACH from its pin moves
# to the core's edge beside the pin, and its nets are repaired with the rest.
set core [$block getCoreArea]
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_orients [dict create]
foreach row $rows {
  dict set row_orients [lindex [$row getOrigin] 1] [$row getOrient]
}
set reach [expr {$::env(UOC_ECO_OUTPUT_REACH) * $dbu}]
set output_moves 0
set moved_inputs [dict create]
set sta_nets $open_nets
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [string match uq_* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] != 1} {
    continue
  }
  set inst [[lindex $drivers 0] getInst]
  if {![string match output* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set ibox [$inst getBBox]
  set distance [expr {abs(([$ibox xMin] + [$ibox xMax]) / 2 - $px) + abs(([$ibox yMin] + [$ibox yMax]) / 2 - $py)}]
  if {$distance <= $reach} {
    continue
  }
  set width [[$inst getMaster] getWidth]
  set x [expr {min(max($px - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  set x [expr {[$core xMin] + $site_width * (($x - [$core xMin]) / $site_width)}]
  set y [expr {min(max($py - $row_height / 2, [$core yMin]), [$core yMax] - $row_height)}]
  set y [expr {[$core yMin] + $row_height * (($y - [$core yMin]) / $row_height)}]
  if {![dict exists $row_orients $y]} {
    utl::error FLW 138 "eco_repair: no row at y $y for [$inst getName]"
  }
  puts [format "eco_repair: output buffer %s of %s moves from %.1f um away to the core's edge beside its pin" \
    [$inst getName] [$bterm getName] [expr {double($distance) / $dbu}]]
  $inst setOrient [dict get $row_orients $y]
  $inst setLocation $x $y
  set input [$inst findITerm A]
  set inet [$input getNet]
  set source ""
  foreach iterm [$inet getITerms] {
    if {[$iterm isOutputSignal]} {
      set source [$iterm getBBox]
    }
  }
  if {$source eq ""} {
    utl::error FLW 139 "eco_repair: the input of [$inst getName] has no driver"
  }
  set sta_input [sta::find_pin [$inst getName]/A]
  if {$sta_input eq "NULL"} {
    utl::error FLW 140 "eco_repair: no timing pin [$inst getName]/A"
  }
  dict set sta_nets [$inet getName] [$sta_input net]
  dict set moved_inputs [$inet getName] [list \
    [expr {(([$source xMin] + [$source xMax]) / 2 + $x) / 2}] \
    [expr {(([$source yMin] + [$source yMax]) / 2 + $y) / 2}]]
  dict unset open_nets [$inet getName]
  incr output_moves
}
puts "eco_repair: $output_moves output buffers moved"
if {[dict size $open_nets] + [dict size $moved_inputs] == 0} {
  exit
}

# 3. one repeater a net
set names_file $::env(RESULTS_DIR)/$::env(UOC_ECO_FIX_STEM)_nets.txt
set stream [open $names_file w]
foreach name [dict keys $open_nets] {
  if {![dict exists $moved_inputs $name]} {
    puts $stream $name
  }
}
close $stream
set midpoints_file $::env(RESULTS_DIR)/$::env(UOC_ECO_FIX_STEM)_midpoints.tsv
puts [exec $::env(OPENROAD_EXE) -python -exit [file join [file dirname [info script]] route_midpoints.py] \
  $::env(RESULTS_DIR)/5_route.odb $names_file $midpoints_file]
set stream [open $midpoints_file]
set places {}
set routed_total 0.0
set straight_total 0.0
foreach line [split [string trim [read $stream]] "\n"] {
  lassign [split $line "\t"] name routed straight x y how
  if {$how ne "routed"} {
    utl::error FLW 136 "eco_repair: net $name over the slew limit has no wires"
  }
  lappend places $name $x $y
  set routed_total [expr {$routed_total + $routed}]
  set straight_total [expr {$straight_total + $straight}]
}
close $stream
puts [format "eco_repair: listed nets routed %.0f um against %.0f um straight from driver to farthest load (%.2f times)" \
  $routed_total $straight_total [expr {$routed_total / max($straight_total, 1.0)}]]
dict for {name place} $moved_inputs {
  lappend places $name {*}$place
}

# one Liberty cell a corner: the first names the cell
set buffer_cell [lindex [get_lib_cells -quiet */$::env(UOC_ECO_REPEATER)] 0]
if {$buffer_cell eq ""} {
  utl::error FLW 137 "eco_repair: no cell $::env(UOC_ECO_REPEATER)"
}
global_route -start_incremental
set repeaters 0
foreach {name x y} $places {
  incr repeaters
  insert_buffer -buffer_cell $buffer_cell -net [dict get $sta_nets $name] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_repeater_$repeaters -net_name eco_repeater_net_$repeaters
}
puts "eco_repair: $repeaters repeaters"

# 4. legalize and clear
eco_legalize $before
set touched [eco_touched_cells $before]
set cleared [eco_clear_touched $touched $connections]
set added 0
foreach inst $touched {
  if {![dict exists $before [$inst getName]]} {
    incr added
  }
}
puts "eco_repair: [llength $touched] cells added, moved or resized ($added added); $cleared nets lose their wires"
global_route -end_incremental
orfs_write_db $::env(RESULTS_DIR)/$::env(UOC_ECO_FIX_STEM)_sized.odb
