# port buffers
# The input's driving cell would see the whole wire to the root buffer, about
# 75 ps at the slow corner, so a buffer is put right inside each clock pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach clock_port {clk clk_ring} {
  set box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin] + 2 * $dbu), [$core xMax] - 4 * $dbu) / double($dbu)}]
  set y [expr {min(max($y, [$core yMin] + 2 * $dbu), [$core yMax] - 2 * $dbu) / double($dbu)}]
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_SL -net $clock_port -location [list $x $y] \
    -buffer_name ${clock_port}_port_buffer -net_name ${clock_port}_port
}
unset_dont_use [get_lib_cells {BUF*_ASAP7_75t_L BUF*_ASAP7_75t_R}]

source [file join [file dirname [info script]] ring_leaves.tcl]

# Synthesis keeps scan flops out, and the scan swap puts in the x1 flop. Repair
# may size them up now, LVT only, since a read register drives its parity
# tree and compares with a slow edge from the x1.
unset_dont_use [get_lib_cells {SDFHx2_ASAP7_75t_L SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_L}]

# port budgets follow the built tree
set ::clock_tree_built 1
source $::env(UOC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# clock nets below the port buffer
proc net_driver_of {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
      return [$pin getNet]
    }
  }
  return "NULL"
}

proc pin_centre {pin} {
  set box [$pin getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set root [[$block findBTerm clk] getNet]
set leaves {}
set trunk {}
set gated_nets {}
set pending [list [list $root 0]]
while {[llength $pending] > 0} {
  lassign [lindex $pending 0] net gated
  set pending [lrange $pending 1 end]
  set is_leaf 0
  set is_trunk 0
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set name [[[$pin getInst] getMaster] getName]
    if {[string match BUF* $name] || [string match ICG* $name]} {
      set is_trunk 1
      set below [expr {$gated || [string match ICG* $name]}]
      set out [net_driver_of [$pin getInst]]
      if {$out ne "NULL"} {
        lappend pending [list $out $below]
      }
    } elseif {[[$pin getMTerm] getName] eq "CLK"} {
      set is_leaf 1
    }
  }
  if {$gated} {
    lappend gated_nets $net
  }
  if {$is_leaf && !$gated && $net ne $root} {
    lappend leaves $net
  }
  if {$is_trunk && !$is_leaf} {
    lappend trunk $net
  }
}
puts "cts_post: [llength $leaves] leaf nets, [llength $trunk] trunk nets"

# far sinks of the leaves (base slew fix only)
# A leaf whose registers lie far from its driver slews slowly at its far
# end: on r19 the four aligner registers at the end of
# clknet_leaf_20_clk_regs, 45 um from its BUFx12, read 57.8 ps of clock slew
# at TT against the 60 ps limit. The registers of a leaf that stand more
# than UOC_LEAF_REACH (um, width plus height) from its driver move to a
# BUFx12 of their own at their centre, fed from the net that feeds the
# leaf's driver, so that they keep the leaf's level of the tree and about
# its arrival.
if {[info exists ::env(UOC_LEAF_REACH)]} {
  set leaf_reach [expr {$::env(UOC_LEAF_REACH) * $dbu}]
  set split_leaves {}
  foreach net $leaves {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set feed [[[$driver getInst] findITerm A] getNet]
    if {$feed eq "NULL"} {
      continue
    }
    lassign [pin_centre $driver] driver_x driver_y
    set far {}
    set sum_x 0
    set sum_y 0
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal] || [[$pin getMTerm] getName] ne "CLK"} {
        continue
      }
      lassign [pin_centre $pin] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $leaf_reach} {
        lappend far [sta::find_pin [$pin getName /]]
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
    }
    if {[llength $far] == 0} {
      continue
    }
    set centre_x [expr {$sum_x / double([llength $far]) / $dbu}]
    set centre_y [expr {$sum_y / double([llength $far]) / $dbu}]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_SL -net [get_nets [$net getName]] -load_pins $far \
      -location [list $centre_x $centre_y] -buffer_name far_clock_buffer -net_name far_clock
    set far_net [[sta::sta_to_db_pin [lindex $far 0]] getNet]
    $far_net setSigType CLOCK
    set far_driver ""
    foreach pin [$far_net getITerms] {
      if {[$pin isOutputSignal]} {
        set far_driver [$pin getInst]
      }
    }
    set input [$far_driver findITerm A]
    $input disconnect
    $input connect $feed
    puts [format "cts_post: %d registers of %s over %.0f um from its driver moved to %s at (%.1f, %.1f) um, fed from %s" \
      [llength $far] [$net getName] $::env(UOC_LEAF_REACH) [$far_driver getName] $centre_x $centre_y [$feed getName]]
    lappend split_leaves $far_net
  }
  set leaves [concat $leaves $split_leaves]
  puts "cts_post: [llength $split_leaves] leaves split"
}

# mean arrival at the registers
set register_pins [all_registers -clock clk -edge_triggered -clock_pins]
set total 0.0
set count 0
foreach pin $register_pins {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} {
    continue
  }
  set total [expr {$total + $arrival}]
  incr count
}
set mean_arrival [expr {$total / $count}]
puts [format "cts_post: mean register clock arrival %.1f ps over %d pins" $mean_arrival $count]

# hang the srams on the register tree
# Each SRAM clock pin gets a BUFx12 of its own beside it, fed from the
# ungated tree net whose loads are clocked ahead of the register mean by
# that buffer's delay and the extra wire, so the SRAM sees the mean. The
# wire is estimated at half of M5's resistance times capacitance, 0.00166 ps
# per um squared, and each um also costs 0.25 ps in the choice so that
# short feeds win. A second pass corrects each SRAM by what the first missed.
proc load_arrival {net} {
  set total 0.0
  set count 0
  foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  return [expr {$total / $count}]
}

proc choose_feed {candidates x y offset target dbu} {
  set best ""
  set best_cost 1e9
  foreach candidate $candidates {
    lassign $candidate net arrival points
    set distance 1e9
    foreach point $points {
      lassign $point point_x point_y
      set distance [expr {min($distance, (abs($point_x - $x) + abs($point_y - $y)) / double($dbu))}]
    }
    set estimate [expr {$arrival + 0.00166 * $distance * $distance + $offset}]
    set cost [expr {abs($estimate - $target) + 0.25 * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $net $distance $estimate]
    }
  }
  return $best
}

set candidates {}
foreach net [concat $leaves $trunk] {
  if {$net eq $root || [lsearch -exact $gated_nets $net] >= 0} {
    continue
  }
  set arrival [load_arrival $net]
  if {$arrival eq ""} {
    continue
  }
  set points {}
  foreach pin [$net getITerms] {
    lappend points [pin_centre $pin]
  }
  lappend candidates [list $net $arrival $points]
}

set sram_buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set buffer_delay 28.0
set feeds {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  if {[$clock_pin getNet] ne "NULL"} {
    continue
  }
  lassign [pin_centre $clock_pin] x y
  lassign [choose_feed $candidates $x $y $buffer_delay $mean_arrival $dbu] net distance estimate

  # the buffer goes in the rows on the pin's side of the SRAM
  set count [llength $feeds]
  set box [$inst getBBox]
  if {$x - [$box xMin] < [$box xMax] - $x} {
    set buffer_x [expr {[$box xMin] - 3 * $dbu}]
  } else {
    set buffer_x [expr {[$box xMax] + $dbu}]
  }
  set buffer [odb::dbInst_create $block $sram_buffer_master sram_clock_buffer_$count]
  set sram_net [odb::dbNet_create $block sram_clock_$count]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $sram_net
  $clock_pin connect $sram_net
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  lappend feeds [list $inst $buffer $x $y $estimate]
}
estimate_parasitics -placement

set sram_pins [dict create]
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"] -filter "name == clk"] {
  dict set sram_pins [[sta::sta_to_db_pin $pin] getInst] $pin
}

proc sram_arrival {sram_pins inst} {
  return [get_property [dict get $sram_pins $inst] arrival_max_rise]
}

foreach feed $feeds {
  lassign $feed inst buffer x y estimate
  set offset [expr {$buffer_delay + [sram_arrival $sram_pins $inst] - $estimate}]
  lassign [choose_feed $candidates $x $y $offset $mean_arrival $dbu] net distance estimate
  set input [$buffer findITerm A]
  if {[$input getNet] ne $net} {
    $input disconnect
    $input connect $net
  }
}
estimate_parasitics -placement

foreach feed $feeds {
  set inst [lindex $feed 0]
  set buffer [lindex $feed 1]
  puts [format "cts_post: %s/clk fed from %s, arrives at %.1f ps, mean %.1f ps" [$inst getName] \
    [[[$buffer findITerm A] getNet] getName] [sram_arrival $sram_pins $inst] $mean_arrival]
}

# early registers
# A few registers hang on short branches of the register tree. Each that is
# clocked more than UOC_EARLY_PS ahead of the mean gets a buffer of its own
# in front of its clock pin, and a second or third where one is not enough.
for {set pass 0} {$pass < 3} {incr pass} {
  set early 0
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival > $mean_arrival - $::env(UOC_EARLY_PS)} {
      continue
    }
    set net [get_nets -of_objects $pin]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net $net -load_pins [list $pin] \
      -buffer_name early_clock_buffer -net_name early_clock
    incr early
  }
  estimate_parasitics -placement
  puts "cts_post: $early early registers given a clock buffer"
}

# spread of register arrivals after balancing
set arrivals {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival]} {
    lappend arrivals $arrival
  }
}
set arrivals [lsort -real $arrivals]
set count [llength $arrivals]
puts [format "cts_post: register arrivals min %.1f, 1%% %.1f, median %.1f, 99%% %.1f, max %.1f ps" \
  [lindex $arrivals 0] [lindex $arrivals [expr {$count / 100}]] [lindex $arrivals [expr {$count / 2}]] \
  [lindex $arrivals [expr {$count * 99 / 100}]] [lindex $arrivals end]]

source [file join [file dirname [info script]] scan_reorder.tcl]
estimate_parasitics -placement
repair_design
estimate_parasitics -placement

# setup and hold at both corners
# Setup repair stops after a set number of endpoint rounds, since each round
# retimes the whole block at both corners, and hold is then repaired in full.
repair_timing_helper -setup -max_iterations $::env(UOC_CTS_SETUP_ROUNDS)

repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# trunk rule
# The trunk nets get double spacing, after repair so that the resizer never
# splits a net that carries a rule. Double width left about 560 rect-only
# markers on M4 and M5 that detailed routing could not clear (run r12).
create_ndr -name clock_trunk -spacing {M4:M7 *2}
foreach net $trunk {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

report_clock_skew -setup
report_clock_latency
report_tns
report_wns
report_worst_slack -min
