# ring leaves by place
# The ring's registers sit in two groups about 100 um apart (the
# configuration ring and the ring reset flops by the clk_ring pin), and the
# tree builder hangs both groups on each of its two leaf buffers, so each
# leaf net spans the pair and missed clock slew (169 ps at TT in r14). The
# sinks are grouped again by place, within UOC_RING_GROUP_SPAN, and each
# group gets one leaf buffer in its middle. The dummy loads go, since the
# ring is balanced against no other clock.
proc ring_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        continue
      }
      if {[string match BUF* $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      } elseif {[[$pin getMTerm] getName] eq "CLK" && [lsearch -exact $leaves $net] < 0} {
        lappend leaves $net
      }
    }
  }
  return $leaves
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc ring_pin_centre {pin} {
  set box [$pin getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set ring_span [expr {$::env(UOC_RING_GROUP_SPAN) * $dbu}]
set ring_sinks {}
set ring_buffers {}
set ring_parent ""
foreach net [ring_leaves [[$block findBTerm clk_ring] getNet]] {
  set driver ""
  set sinks {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver [$pin getInst]
    } elseif {[[$pin getMTerm] getName] eq "CLK"} {
      lappend sinks $pin
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]
      || [string match clk_ring_port_buffer* [$driver getName]]} {
    continue
  }
  foreach pin [$net getITerms] {
    if {[string match clkload* [[$pin getInst] getName]]} {
      set load [$pin getInst]
      $pin disconnect
      odb::dbInst_destroy $load
    }
  }
  set ring_sinks [concat $ring_sinks $sinks]
  lappend ring_buffers $driver
  set ring_parent [[$driver findITerm A] getNet]
}

set groups {}
if {[llength $ring_buffers] == 0} {
  set ring_sinks {}
}
foreach pin $ring_sinks {
  lassign [ring_pin_centre $pin] x y
  set joined ""
  for {set index 0} {$index < [llength $groups]} {incr index} {
    foreach other [lindex $groups $index] {
      lassign [ring_pin_centre $other] other_x other_y
      if {abs($other_x - $x) + abs($other_y - $y) <= $ring_span} {
        set joined $index
        break
      }
    }
    if {$joined ne ""} {
      break
    }
  }
  if {$joined eq ""} {
    lappend groups [list $pin]
  } else {
    lset groups $joined [concat [lindex $groups $joined] [list $pin]]
  }
}

set ring_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set index 0
foreach group $groups {
  if {$index < [llength $ring_buffers]} {
    set buffer [lindex $ring_buffers $index]
    foreach pin [$buffer getITerms] {
      if {[$pin isOutputSignal]} {
        set leaf [$pin getNet]
      }
    }
  } else {
    set buffer [odb::dbInst_create $block $ring_master ring_leaf_buffer_$index]
    set leaf [odb::dbNet_create $block ring_leaf_$index]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $ring_parent
    [$buffer findITerm Y] connect $leaf
  }
  set sum_x 0
  set sum_y 0
  foreach pin $group {
    lassign [ring_pin_centre $pin] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    if {[$pin getNet] ne $leaf} {
      $pin disconnect
      $pin connect $leaf
    }
  }
  $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
  $buffer setPlacementStatus PLACED
  puts "cts_post: ring leaf [$buffer getName] drives [llength $group] registers"
  incr index
}
foreach buffer [lrange $ring_buffers $index end] {
  foreach pin [$buffer getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
      set net [$pin getNet]
      $pin disconnect
      odb::dbNet_destroy $net
    }
  }
  [$buffer findITerm A] disconnect
  odb::dbInst_destroy $buffer
}
