foreach name {UOC_CHECK_ODB SLOW_LIB_FILES UOC_SDC UOC_SKEW_PS UOC_INSERTION_PS PLATFORM_DIR} {
  if {![info exists ::env($name)]} {
    puts "FAIL clock targets: $name is not set"
    exit 1
  }
}

# slow corner alone
read_db $::env(UOC_CHECK_ODB)
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
set ::clock_tree_built 1
source $::env(UOC_SDC)
set_propagated_clock [all_clocks]

# parasitics
if {[info exists ::env(UOC_CHECK_SPEF)] && $::env(UOC_CHECK_SPEF) ne ""} {
  read_spef $::env(UOC_CHECK_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# sinks of the core clock
set sinks [all_registers -clock clk -edge_triggered -clock_pins]
set srams [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
set unclocked 0
foreach pin [get_pins -of_objects $srams -filter "name == clk"] {
  if {[llength [get_nets -quiet -of_objects $pin]] == 0} {
    puts "FAIL clock targets: [get_full_name $pin] is not connected"
    incr unclocked
    continue
  }
  lappend sinks $pin
}

set earliest 1e9
set latest -1e9
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || ![string is double $arrival] || abs($arrival) > 1e6} {
    puts "FAIL clock targets: [get_full_name $pin] has no clock arrival"
    incr unclocked
    continue
  }
  if {$arrival < $earliest} {
    set earliest $arrival
    set first [get_full_name $pin]
  }
  if {$arrival > $latest} {
    set latest $arrival
    set last [get_full_name $pin]
  }
}
set skew [expr {round($latest - $earliest)}]
set insertion [expr {round($latest)}]
puts [format "clock targets: %d sinks, earliest %.1f ps at %s, latest %.1f ps at %s" \
  [llength $sinks] $earliest $first $latest $last]

puts "FIGURE clock_skew_ps $skew"
puts "FIGURE clock_insertion_ps $insertion"

set failed [expr {$unclocked > 0}]
if {$skew > $::env(UOC_SKEW_PS)} {
  puts "FAIL clock targets: skew $skew ps is over $::env(UOC_SKEW_PS) ps"
  set failed 1
}
if {$insertion > $::env(UOC_INSERTION_PS)} {
  puts "FAIL clock targets: insertion delay $insertion ps is over $::env(UOC_INSERTION_PS) ps"
  set failed 1
}
if {$failed} {
  exit 1
}
puts "PASS clock targets"
