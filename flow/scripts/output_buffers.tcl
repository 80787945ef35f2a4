# Output buffers beside their pins, for the base's global route when the
# base slew fix is on (global_route_stage_pre.tcl). The ECO revision's repair
# (eco/eco_repair.tcl) keeps its own copy of the same move, which its
# recorded runs used.
#
# The hand-off Liberty puts an output's load at its driver, so an output
# buffer far from its pin leaves the wire between them out of the model's
# arc: on r19 the base's view check failed at FF on ring_data_out (5.3 ps
# against 5.0 ps allowed, buffer 128 um from its pin) and uq_uop[261]
# (5.7 ps against 5.7 ps, 73 um), and on r24 the revision's at SS on
# ring_data_out (8.7 ps against 8.5 ps). With the buffer beside its pin the
# wire lies before the buffer, inside the model's arc.
#
# Every output port driven by one output buffer (ORFS's output* BUF cells)
# whose centre stands more than reach um (width plus height) from the pin's
# centre moves to the core's edge beside the pin, in the row there, with
# that row's orientation; ports whose names match a pattern in except stay.
# The caller legalizes. Returns a list of {inst input_net x y distance_um},
# with x and y the new origin in database units.
proc move_output_buffers {reach except label} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set rows [$block getRows]
  set row_height [[[lindex $rows 0] getSite] getHeight]
  set site_width [[[lindex $rows 0] getSite] getWidth]
  set row_orients [dict create]
  foreach row $rows {
    dict set row_orients [lindex [$row getOrigin] 1] [$row getOrient]
  }
  set reach_dbu [expr {$reach * $dbu}]
  set moved {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    set kept 0
    foreach pattern $except {
      if {[string match $pattern [$bterm getName]]} {
        set kept 1
      }
    }
    if {$kept} {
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
    if {$distance <= $reach_dbu} {
      continue
    }
    set width [[$inst getMaster] getWidth]
    set x [expr {min(max($px - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set x [expr {[$core xMin] + $site_width * (($x - [$core xMin]) / $site_width)}]
    set y [expr {min(max($py - $row_height / 2, [$core yMin]), [$core yMax] - $row_height)}]
    set y [expr {[$core yMin] + $row_height * (($y - [$core yMin]) / $row_height)}]
    if {![dict exists $row_orients $y]} {
      utl::error FLW 138 "$label: no row at y $y for [$inst getName]"
    }
    set distance_um [expr {double($distance) / $dbu}]
    puts [format "%s: output buffer %s of %s moves from %.1f um away to the core's edge beside its pin" \
      $label [$inst getName] [$bterm getName] $distance_um]
    $inst setOrient [dict get $row_orients $y]
    $inst setLocation $x $y
    lappend moved [list $inst [[$inst findITerm A] getNet] $x $y $distance_um]
  }
  puts "$label: [llength $moved] output buffers moved"
  return $moved
}

# the distance of every output buffer from its pin after legalization, for the log
proc report_output_reach {label} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set worst 0
  set worst_name ""
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
      set ibox [[$iterm getInst] getBBox]
      set distance [expr {abs(([$ibox xMin] + [$ibox xMax] - [$box xMin] - [$box xMax]) / 2) \
        + abs(([$ibox yMin] + [$ibox yMax] - [$box yMin] - [$box yMax]) / 2)}]
      if {$distance > $worst} {
        set worst $distance
        set worst_name [$bterm getName]
      }
    }
  }
  puts [format "%s: farthest output driver %.1f um from its pin (%s)" $label [expr {double($worst) / $dbu}] $worst_name]
}
