# Every DFFHQN becomes an SDFHx1 of the same threshold flavour, with SE on
# scan_en and SI left open until the chains are stitched after global
# placement. The reset synchronizers' asynchronous flops have no scan twin and
# stay as they are.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx\d+_ASAP7_75t_(\w+)$} $master -> flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFHx1_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}

set others {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend others "[$inst getName] ($master)"
  }
}
puts "scan: $swapped flops swapped to SDFHx1"
puts "scan: [llength $others] sequential cells left out: [join $others {, }]"
