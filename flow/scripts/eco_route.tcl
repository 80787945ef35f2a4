# Detailed routing of a routed database after an ECO, in a session that has
# not extracted. Sourced by the timing ECO and the ECO revision after
# global_route -end_incremental.
#
# A detailed route in a fresh session routes every net that has a guide,
# over the wires that the net already has, so the nets that keep their
# wires lose their guides first and the router routes only the others.
# The router works out pin access again for every cell, and with the old
# wires in place it can find none for a pin that was never touched: it
# then stops with DRT-1231 (on r14, in both ECOs, the SE pin of the miss
# queue register entry_row[1][99]). The nets of that pin's cell then lose
# their wires too, get guides from the incremental global route, and the
# route runs again, up to eight times. A net left without wires at the end
# fails the stage.
# On r14, after the stopped route every net read back without wires
# (62,873), so the second attempt had the whole block to route; neither
# such run was seen to end. Pin access that avoids the stop is still to be
# found. The timing ECO passes whole_block 0 and stops at the first DRT-1231.

# The guides are kept in ::eco_kept_guides and put back once the route has
# ended (eco_restore_guides), so that the database is saved with them: on
# r38 the timing ECO's route saved the ECO revision without the guides of
# the 62,848 nets that had kept their wires, and the next whole-block route
# then had none to follow (see eco_route_run.tcl).
set ::eco_kept_guides [dict create]

proc eco_drop_guides_of_wired_nets {} {
  set dropped 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL" && [llength [$net getGuides]]} {
      if {![dict exists $::eco_kept_guides $net]} {
        set kept {}
        foreach guide [$net getGuides] {
          set box [$guide getBox]
          lappend kept [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] \
            [$box xMax] [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
        }
        dict set ::eco_kept_guides $net $kept
      }
      $net clearGuides
      incr dropped
    }
  }
  puts "eco_route: $dropped nets that keep their wires lose their guides"
}

# The kept guides go back to each net that still has wires and has no
# guides of its own (a net whose wires a stopped route took off has new
# guides by then, and keeps those).
proc eco_restore_guides {} {
  set restored 0
  dict for {net kept} $::eco_kept_guides {
    if {[$net getWire] eq "NULL" || [llength [$net getGuides]]} {
      continue
    }
    foreach guide $kept {
      lassign $guide layer via_layer x0 y0 x1 y1 congested jumper term
      set box [odb::Rect]
      $box init $x0 $y0 $x1 $y1
      set new [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $new setIsJumper $jumper
      $new setIsConnectedToTerm $term
    }
    incr restored
  }
  puts "eco_route: $restored nets that kept their wires get their guides back"
}

proc eco_unwired_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend nets $net
    }
  }
  return $nets
}

# Nets without wires and without guides get guides: a pin taken off and put
# back marks a net as changed for the incremental global route.
proc eco_guide_unwired_nets {} {
  set unguided {}
  foreach net [eco_unwired_nets] {
    if {[llength [$net getGuides]] == 0} {
      lappend unguided $net
    }
  }
  if {[llength $unguided] == 0} {
    return
  }
  global_route -start_incremental
  foreach net $unguided {
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      $iterm disconnect
      $iterm connect $net
    } else {
      set bterm [lindex [$net getBTerms] 0]
      $bterm disconnect
      $bterm connect $net
    }
  }
  global_route -end_incremental
  puts "eco_route: [llength $unguided] unwired nets given guides"
}

# The pin that DRT-1231 names is read from the session's own log, since the
# Tcl error carries only the message's number. The log gives the database's
# name, escapes and all. Where no pin can be read,
# every net loses its wires and the whole block is routed on its guides.
proc eco_last_inaccessible_pin {log} {
  set pin ""
  if {[file readable $log]} {
    set stream [open $log]
    foreach line [split [read $stream] "\n"] {
      regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin
    }
    close $stream
  }
  return $pin
}

proc eco_route {drc_report log {whole_block 1}} {
  set block [ord::get_db_block]
  # guides kept by this call only: a net of an earlier call may be gone
  set ::eco_kept_guides [dict create]
  set seen {}
  for {set attempt 1} {$attempt <= 8} {incr attempt} {
    eco_guide_unwired_nets
    eco_drop_guides_of_wired_nets
    puts "eco_route: attempt $attempt, [llength [eco_unwired_nets]] nets to route"
    flush stdout
    if {![catch {detailed_route -output_drc $drc_report -verbose 1} message]} {
      break
    }
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    set pin_name [eco_last_inaccessible_pin $log]
    if {!$whole_block} {
      utl::error FLW 126 "DRT-1231 on $pin_name, and the stopped route has left no net with wires"
    }
    set inst "NULL"
    if {$pin_name ne "" && $pin_name ni $seen} {
      lappend seen $pin_name
      set inst [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
    }
    set cleared 0
    if {$inst ne "NULL"} {
      set nets {}
      foreach iterm [$inst getITerms] {
        lappend nets [$iterm getNet]
      }
      puts "eco_route: DRT-1231 on $pin_name"
    } else {
      set nets [$block getNets]
      puts "eco_route: DRT-1231 on a pin that the log does not name or that was cleared before; every net is routed again"
    }
    foreach net $nets {
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    puts "eco_route: $cleared nets lose their wires"
  }
  eco_restore_guides
  set ::eco_kept_guides [dict create]
  set left [eco_unwired_nets]
  if {[llength $left]} {
    foreach net [lrange $left 0 19] {
      puts "eco_route: [$net getName] has no wires"
    }
    utl::error FLW 125 "[llength $left] nets are left without wires after the ECO's route"
  }
}
