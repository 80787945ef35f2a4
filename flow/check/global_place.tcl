# The row cells are not legal before detailed placement, so the grid is
# checked with them left out, and the placement check is run on the macros
# and taps alone, with the channel caps made soft as for detailed placement.
# Nothing is written back.
read_db $::env(UOC_GLOBAL_PLACED_ODB)

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

set fixed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isFixed]} {
    incr fixed
  } else {
    odb::dbInst_destroy $inst
  }
}
source [file join [file dirname [info script]] .. scripts channels_soft.tcl]
check_placement -verbose
puts "global place: grid connected, $fixed macros and taps placed legally"
