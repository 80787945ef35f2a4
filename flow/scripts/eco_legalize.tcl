# Legalization and wire clearing after a repair on a routed database, shared
# by the timing ECO (eco_timing.tcl) and the ECO revision's repair
# (eco/eco_repair.tcl). The states come from eco_states.tcl.

# A swap between threshold-voltage twins keeps the outline.
proc same_outline {a b} {
  return [expr {[regsub {_ASAP7_75t_[A-Z]+$} $a {}] eq [regsub {_ASAP7_75t_[A-Z]+$} $b {}]}]
}

# Only new and resized cells are legalized: every cell that stands where it
# stood, with the same outline, is locked around the detailed placement.
proc eco_legalize {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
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
}

# every new, moved or resized cell; a swap between twins is none of these
proc eco_touched_cells {before} {
  set touched {}
  foreach inst [[ord::get_db_block] getInsts] {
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
  return $touched
}

# The clock nets keep their wires, since the tree is frozen and the router
# did not route a clock net that had lost them: on r25's first repair, 45
# clock nets beside the new repeaters were left without wires after a
# whole-block route (FLW-0125).
proc clear_wires {net} {
  if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    return 1
  }
  return 0
}

# Nets to route again: those of every touched cell, and those of the cells
# beside them in the row, whose old wires can leave a pin with no access
# point (DRT-1231) once the neighbour has changed; and every net whose pins
# changed, since a pin swap changes a net and leaves the cell as it was.
# Returns the number of nets that lost their wires.
proc eco_clear_touched {touched connections} {
  set block [ord::get_db_block]
  set cleared 0
  set rows [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set halo [expr {[$block getDbUnitsPerMicron] / 2}]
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
  dict for {name pins} [net_pins] {
    if {![dict exists $connections $name] || [dict get $connections $name] ne $pins} {
      incr cleared [clear_wires [$block findNet $name]]
    }
  }
  return $cleared
}
