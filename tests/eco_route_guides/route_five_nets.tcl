# eco_route on a routed database with the wires of five nets taken off:
# counts the nets that keep their wires and have no guides before, after
# the route and once the saved database is read back. With NO_RESTORE set,
# eco_restore_guides does nothing (the bad input).
read_db $::env(DB_IN)
source $::env(ECO_ROUTE_TCL)
if {[info exists ::env(NO_RESTORE)]} { proc eco_restore_guides {} { puts "restore disabled" } }
set block [ord::get_db_block]
proc count {} {
  set wired 0; set unguided 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      incr wired
      if {[llength [$net getGuides]] == 0} { incr unguided }
    }
  }
  return [list $wired $unguided]
}
puts "before: wired/unguided [count]"
set n 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL" && [llength [$net getITerms]] > 2 && ![string match *clk* [$net getName]]} {
    odb::dbWire_destroy [$net getWire]
    incr n
    if {$n == 5} break
  }
}
puts "wires taken off $n nets"
eco_route $::env(TEST_DIR)/drc.rpt $::env(TEST_DIR)/route.log 0
puts "after: wired/unguided [count]"
write_db $::env(DB_OUT)
