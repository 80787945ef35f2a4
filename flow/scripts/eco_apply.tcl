# threshold-voltage swaps onto the routed database
# Only the masters change, to twins with the same outline and pins, so every
# wire stays. No timer or resizer is loaded, since their callbacks would take
# the wires off the swapped cells' nets.
read_db $::env(RESULTS_DIR)/$::env(UOC_APPLY_IN)
set block [ord::get_db_block]
set db [ord::get_db]

set stream [open $::env(RESULTS_DIR)/$::env(UOC_APPLY_SWAPS)]
set count 0
foreach line [split [read $stream] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign [split $line "\t"] name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    puts "eco_apply: cannot swap $name to $master_name"
    exit 1
  }
  set old [$inst getMaster]
  if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
    puts "eco_apply: $name: [$old getName] and $master_name differ in outline"
    exit 1
  }
  if {![$inst swapMaster $master]} {
    puts "eco_apply: swap of $name to $master_name refused"
    exit 1
  }
  incr count
}
close $stream

set unwired 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unwired
  }
}
puts "eco_apply: $count cells swapped, $unwired nets without wires"
if {$unwired > 0} {
  exit 1
}
write_db $::env(RESULTS_DIR)/$::env(UOC_APPLY_OUT)
