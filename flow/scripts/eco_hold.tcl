# Hold on the routed database after the setup swaps, by slower twins.
# The session loads no global route, so a swap takes no wire off, and
# eco_apply.tcl then makes the same swaps on the database.
set eco_database 5_4_eco_swapped.odb
source [file join [file dirname [info script]] eco_load.tcl]
report_eco "after threshold-voltage swaps"
set block [ord::get_db_block]

# cells that setup needs fast keep their masters
set held_names {}
if {[file exists $::env(RESULTS_DIR)/5_4_eco_swaps.tsv]} {
  set stream [open $::env(RESULTS_DIR)/5_4_eco_swaps.tsv]
  foreach line [split [read $stream] "\n"] {
    if {$line ne ""} {
      lappend held_names [lindex [split $line "\t"] 0]
    }
  }
  close $stream
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# hold by slower twins
# A cell on a path that misses hold takes its slower twin (SLVT to LVT to
# RVT) where the setup slack through it stays above UOC_ECO_HOLD_SETUP_GUARD.
# The outline is the same, so hold is repaired with no placement or route.
# Registers, clock gates and the clock tree are left alone.
proc slower_twin {master} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour]} {
    return ""
  }
  set next [dict get {SL L L R R {}} $flavour]
  if {$next eq ""} {
    return ""
  }
  return [lindex [get_lib_cells -quiet */$stem$next] 0]
}
proc on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
proc setup_slack {pins} {
  set worst 1e30
  foreach pin $pins {
    foreach edge {rise fall} {
      set slack [get_property $pin slack_max_$edge]
      if {[string is double -strict $slack]} {
        set worst [expr {min($worst, $slack)}]
      }
    }
  }
  return $worst
}
# the kit's Liberty gives time in ps
set hold_target $::env(UOC_ECO_HOLD_MARGIN)
set setup_guard $::env(UOC_ECO_HOLD_SETUP_GUARD)
# Each pass chooses its swaps from one timing of the design: per path
# under the margin, the first cell on it with a slower twin and at least
# UOC_ECO_HOLD_SETUP_GUARD of setup slack. The timer's figures after
# replace_cell are not those of the parasitics (r14 showed -346 ps of setup
# that a fresh session did not find), so the parasitics are read again
# after the swaps, and a swapped cell whose setup slack then falls below
# zero gets its master back and is left alone.
proc read_parasitics {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_before.spef
  }
}
set slowed 0
for {set pass 1} {$pass <= 6} {incr pass} {
  set failing {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $hold_target] {
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
        lappend cells [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
      }
    }
    lappend failing $cells
  }
  set count [llength $failing]

  # slack queries retime the design, so they come after the paths are read
  set chosen [dict create]
  foreach cells $failing {
    foreach name $cells {
      set inst [$block findInst $name]
      set master [[$inst getMaster] getName]
      if {[dict exists $chosen $name] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} $master] || [on_clock_net $inst]
          || $name in $held_names} {
        continue
      }
      set twin [slower_twin $master]
      set cell [get_cells $name]
      if {$twin eq "" || [setup_slack [get_pins -of_objects $cell -filter "direction == output"]] < $setup_guard} {
        continue
      }
      dict set chosen $name [list $master $twin]
      break
    }
  }
  if {[dict size $chosen] == 0} {
    puts "eco_timing: hold pass $pass, $count endpoints under the margin, no cell to slow"
    break
  }
  dict for {name masters_pair} $chosen {
    replace_cell [get_cells $name] [lindex $masters_pair 1]
  }
  read_parasitics
  set reverted 0
  dict for {name masters_pair} $chosen {
    set cell [get_cells $name]
    if {[setup_slack [get_pins -of_objects $cell -filter "direction == output"]] < 0} {
      replace_cell $cell [lindex [get_lib_cells */[lindex $masters_pair 0]] 0]
      lappend held_names $name
      incr reverted
    }
  }
  if {$reverted} {
    read_parasitics
  }
  incr slowed [expr {[dict size $chosen] - $reverted}]
  puts "eco_timing: hold pass $pass, $count endpoints under the margin, [dict size $chosen] cells slowed, $reverted of them put back for setup"
  report_worst_slack -max
  report_worst_slack -min
}
report_eco "after slower twins for hold"

set stream [open $::env(RESULTS_DIR)/5_4_eco_hold_swaps.tsv w]
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict get $masters $name] ne $master} {
    puts "eco_timing: hold swap $name [dict get $masters $name] -> $master"
    puts $stream "$name\t$master"
    incr count
  }
}
close $stream
puts "eco_timing: $count cells slowed for hold"

set setup_met [expr {[sta::worst_slack_cmd max] >= 0}]
set hold_met [expr {[sta::worst_slack_cmd min] >= 0}]
puts "eco_timing: setup met $setup_met, hold met $hold_met"
