# Last slew fixes of the ECO revision: threshold-voltage swaps of weak
# drivers, which keep every wire.
#
# Each whole-block route of the repair stage moves the slew of the nets near
# the limit by some tens of picoseconds: on r25 the second round's route
# left 2 pins over 320 ps at SS (u_aligner/_06883_/Y at 335.5 ps and the
# repeater it drives at 344.6 ps), on a net that the first round had split
# and the second had not listed. Its driver, an INVx1 in RVT, drives 21 fF;
# its SLVT twin, with the same outline and pins, takes both pins under the
# limit on the same extraction.
#
# This session reads the routed database and the extraction that the last
# timing-ECO round made of it (threshold-voltage swaps keep the wires, so
# it holds), lists the pins within UOC_ECO_SWAP_MARGIN percent of the slew
# limit at the loaded corners, and swaps the driver of each such net to its
# SLVT twin where it has one. A swapped cell on a path that then fails hold
# gets its old master back. The swaps go to 5_5_eco_slew_swaps.tsv, which
# eco_apply.tcl applies to the routed database.
set eco_database 5_route.odb
source [file join [file dirname [info script]] .. flow scripts eco_load.tcl]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
report_eco "before the slew swaps"
puts "eco_slew_swaps: slew violations [sta::max_slew_violation_count]"

set report_file $::env(REPORTS_DIR)/5_5_eco_slew.rpt
report_check_types -max_slew > $report_file.worst
set stream [open $report_file.worst]
set text [read $stream]
close $stream
if {![regexp {max slew\s+Pin\s+Limit\s+Slew\s+Slack\s+-+\s+\S+\s+([0-9.]+)} $text -> slew_limit]} {
  utl::error FLW 141 "eco_slew_swaps: no slew limit in the report of the worst pin ($report_file.worst)"
}
set listing_limit [expr {(1.0 - $::env(UOC_ECO_SWAP_MARGIN) / 100.0) * $slew_limit}]
set_max_transition $listing_limit [current_design]
report_check_types -max_slew -violators > $report_file
set_max_transition $slew_limit [current_design]

set drivers [dict create]
set stream [open $report_file]
set pins 0
foreach line [split [read $stream] "\n"] {
  if {![string match *VIOLATED* $line]} {
    continue
  }
  if {![regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)\s*$} $line -> name]} {
    utl::error FLW 142 "eco_slew_swaps: unparsed report line: $line"
  }
  incr pins
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    utl::error FLW 143 "eco_slew_swaps: no pin $name"
  }
  set net [$pin net]
  if {$net eq "NULL"} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    dict set drivers [get_full_name $cell] $cell
  }
}
close $stream
puts "eco_slew_swaps: listing limit $listing_limit, $pins pins listed, [dict size $drivers] drivers"

set masters [dict create]
dict for {name cell} $drivers {
  set master [get_property $cell ref_name]
  if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} $master -> stem vt]} {
    puts "eco_slew_swaps: $name ($master) has no threshold-voltage twins"
    continue
  }
  if {$vt eq "SL"} {
    puts "eco_slew_swaps: $name is already SLVT ($master), left as it is"
    continue
  }
  set twin [lindex [get_lib_cells -quiet */${stem}SL] 0]
  if {$twin eq ""} {
    puts "eco_slew_swaps: $name ($master) has no SLVT twin"
    continue
  }
  dict set masters $name [list $cell $master]
  replace_cell $cell $twin
}

# hold: a swapped cell on a failing hold path goes back
set culprits [dict create]
foreach path [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max 0] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $masters $name]} {
      dict set culprits $name 1
    }
  }
}
foreach name [dict keys $culprits] {
  lassign [dict get $masters $name] cell master
  replace_cell $cell [lindex [get_lib_cells */$master] 0]
  dict unset masters $name
  puts "eco_slew_swaps: $name put back, it is on a failing hold path"
}

set stream [open $::env(RESULTS_DIR)/5_5_eco_slew_swaps.tsv w]
dict for {name entry} $masters {
  lassign $entry cell master
  set now [get_property $cell ref_name]
  puts "eco_slew_swaps: swap $name $master -> $now"
  puts $stream "[[sta::sta_to_db_inst $cell] getName]\t$now"
}
close $stream
report_eco "after the slew swaps"
puts "eco_slew_swaps: [dict size $masters] cells swapped, slew violations [sta::max_slew_violation_count]"
