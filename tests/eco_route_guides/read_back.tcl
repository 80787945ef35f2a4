# reads the database that route_five_nets.tcl saved and counts its wired nets without guides
read_db $::env(DB_OUT)
set wired 0; set unguided 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    incr wired
    if {[llength [$net getGuides]] == 0} { incr unguided }
  }
}
puts "read back: wired $wired unguided $unguided"
