# Clock skew ECO on the routed database: slower threshold-voltage twins for
# the clock cells that drive the earliest sinks of the core clock.
#
# The skew is the project's own measure (check/clock_targets.tcl): the
# latest clock arrival at SS over every register of clk and every SRAM's
# clock pin, less the earliest. Where it is over UOC_SKEW_TARGET_PS, each
# clock buffer or clock gate that drives a sink arriving more than that
# before the latest sink gets its next slower twin (SLVT to RVT, RVT to
# LVT). The twins have the same outline and pin shapes, so every wire
# stays, and eco_apply.tcl makes the swaps on the routed database, as for
# the timing ECO's swaps. A swap is undone when it makes one of its own
# sinks the latest, takes setup below 0 (or below its level before, if
# that is lower) or hold below UOC_ECO_HOLD_MARGIN (likewise), or takes a
# slew at the cell's output or its net's pins over the worst slew at SS
# that any sink of the core clock had before the stage (sign-off's clock
# slew limit is 60 ps at TT, and the tree as built passed it).
# Made for run r47 (commit 3ecf723's RTL), whose base signed off with a
# skew of 89 ps by this measure and 81 ps by sign-off's figure, against the
# 80 ps target: the 72 sinks more than 80 ps before the latest hang on 3
# leaf buffers of the register tree and 14 clock-gate copies.
foreach name {UOC_SKEW_TARGET_PS UOC_ECO_HOLD_MARGIN UOC_SDC CORNERS} {
  if {![info exists ::env($name)]} {
    puts "eco_skew: $name is not set"
    exit 1
  }
}
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set ::clock_tree_built 1
source $::env(UOC_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_5_skew_before.spef
}

# the sinks of check/clock_targets.tcl
set sinks [all_registers -clock clk -edge_triggered -clock_pins]
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"] -filter "name == clk"] {
  lappend sinks $pin
}

# Every corner is loaded, and a pin's arrival_max_rise is the latest over
# them, which is the slow corner's.
proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}
proc spread {sinks} {
  set lo 1e9
  set hi -1e9
  foreach pin $sinks {
    set a [arrival $pin]
    if {$a eq "" || ![string is double $a] || abs($a) > 1e6} {
      puts "eco_skew: [get_full_name $pin] has no clock arrival"
      exit 1
    }
    if {$a < $lo} {
      set lo $a
    }
    if {$a > $hi} {
      set hi $a
    }
  }
  return [list $lo $hi]
}
proc slacks {} {
  return [list [sta::worst_slack -max] [sta::worst_slack -min]]
}
proc report_skew {label sinks} {
  lassign [spread $sinks] lo hi
  lassign [slacks] setup hold
  puts [format "eco_skew: %s: skew %.1f ps (earliest %.1f, latest %.1f), setup %.2f ps, hold %.2f ps" \
    $label [expr {$hi - $lo}] $lo $hi $setup $hold]
}

# the next slower twin of a clock cell, or "" if there is none
proc slower {master} {
  if {[regsub {_SL$} $master {_R} twin] || [regsub {_R$} $master {_L} twin]} {
    if {[llength [get_lib_cells -quiet */$twin]] > 0} {
      return $twin
    }
  }
  return ""
}

# worst slew (the latest corner's, SS) over a list of pins
proc worst_pin_slew {pins} {
  set worst 0
  foreach pin $pins {
    foreach property {slew_max_rise slew_max_fall} {
      set value [get_property $pin $property]
      if {$value ne "" && [string is double $value] && $value > $worst} {
        set worst $value
      }
    }
  }
  return $worst
}
# on a cell's output pins and the pins that they drive
proc worst_slew {cell} {
  set pins {}
  foreach out [get_pins -of_objects $cell -filter "direction == output"] {
    lappend pins $out
    set net [get_nets -quiet -of_objects $out]
    if {$net ne ""} {
      set pins [concat $pins [get_pins -of_objects $net -filter "direction == input"]]
    }
  }
  return [worst_pin_slew $pins]
}

set target $::env(UOC_SKEW_TARGET_PS)
set slew_limit [worst_pin_slew $sinks]
puts [format "eco_skew: worst slew at a sink of the core clock before the stage %.1f ps, the limit for a swap" $slew_limit]
lassign [slacks] setup0 hold0
set setup_floor [expr {min($setup0, 0.0)}]
set hold_floor [expr {min($hold0, double($::env(UOC_ECO_HOLD_MARGIN)))}]
report_skew before $sinks
set block [ord::get_db_block]
set masters [dict create]
set refused [dict create]
set cells [dict create]
for {set round 1} {$round <= 4} {incr round} {
  lassign [spread $sinks] lo hi
  if {$hi - $lo <= $target} {
    break
  }
  set floor [expr {$hi - $target}]
  # drivers of the early sinks, earliest first
  set early [dict create]
  foreach pin $sinks {
    set a [arrival $pin]
    if {$a >= $floor} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set cell [get_cells -of_objects $driver]
    set name [[sta::sta_to_db_inst $cell] getName]
    dict set cells $name $cell
    if {![dict exists $early $name] || $a < [dict get $early $name]} {
      dict set early $name $a
    }
  }
  set order [lsort -real -stride 2 -index 1 $early]
  set changed 0
  foreach {name a} $order {
    if {[dict exists $refused $name]} {
      continue
    }
    set cell [dict get $cells $name]
    set master [get_property $cell ref_name]
    set twin [slower $master]
    if {$twin eq ""} {
      continue
    }
    replace_cell $cell [lindex [get_lib_cells */$twin] 0]
    lassign [spread $sinks] lo2 hi2
    lassign [slacks] setup hold
    set slew [worst_slew $cell]
    set why ""
    if {$hi2 > $hi + 0.05} {
      set why [format "latest sink %.1f ps, over %.1f" $hi2 $hi]
    } elseif {$setup < $setup_floor} {
      set why [format "setup %.2f ps" $setup]
    } elseif {$hold < $hold_floor} {
      set why [format "hold %.2f ps" $hold]
    } elseif {$slew > $slew_limit} {
      set why [format "clock slew %.1f ps" $slew]
    }
    if {$why ne ""} {
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
      dict set refused $name 1
      puts "eco_skew: round $round, $name $master -> $twin undone: $why"
      continue
    }
    if {![dict exists $masters $name]} {
      dict set masters $name $master
    }
    incr changed
    puts [format "eco_skew: round %d, %s %s -> %s (earliest sink %.1f ps), skew %.1f ps" \
      $round $name $master $twin $a [expr {$hi2 - $lo2}]]
  }
  report_skew "after round $round" $sinks
  if {$changed == 0} {
    break
  }
}

set stream [open $::env(RESULTS_DIR)/5_5_skew_swaps.tsv w]
set count 0
dict for {name old} $masters {
  set db_inst [$block findInst $name]
  set master [[$db_inst getMaster] getName]
  if {$master ne $old} {
    puts $stream "$name\t$master"
    incr count
  }
}
close $stream
lassign [spread $sinks] lo hi
set skew [expr {$hi - $lo}]
puts [format "eco_skew: %d clock cells swapped, skew %.1f ps against a target of %s ps" $count $skew $target]
if {$skew > $target} {
  puts "eco_skew: the skew is still over the target"
}
