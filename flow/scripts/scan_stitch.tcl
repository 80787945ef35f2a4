set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

proc input_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  set output [$net getFirstOutput]
  return [expr {$output eq "NULL" ? "" : $output}]
}

proc is_flop {inst} {
  regexp {^(SDFH|DFF)} [[$inst getMaster] getName]
}

# Follows a clock pin back through clock gates, buffers and inverters to
# its port.
proc clock_port {iterm} {
  while 1 {
    set source [driver [$iterm getNet]]
    if {$source eq ""} {
      return ""
    }
    if {[string match *dbBTerm* $source]} {
      return [$source getName]
    }
    set inst [$source getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
    } elseif {[llength [input_pins $inst]] == 1} {
      set iterm [lindex [input_pins $inst] 0]
    } else {
      return ""
    }
  }
}

# Flops whose data cone, within three gates, starts at a flop of another clock.
proc crossing_inputs {flop depth} {
  upvar clock_of clock_of
  set found {}
  set frontier [list [$flop findITerm D]]
  for {set level 0} {$level <= $depth && [llength $frontier] > 0} {incr level} {
    set next {}
    foreach iterm $frontier {
      set source [driver [$iterm getNet]]
      if {$source eq "" || [string match *dbBTerm* $source]} {
        continue
      }
      set inst [$source getInst]
      if {[dict exists $clock_of [$inst getName]]} {
        lappend found $inst
      } elseif {[[$inst getMaster] getType] ne "BLOCK"} {
        lappend next {*}[input_pins $inst]
      }
    }
    set frontier $next
  }
  return $found
}

# The one flop that a net reaches through a private path of gates, if any.
proc private_successor {net depth} {
  for {set level 0} {$level <= $depth} {incr level} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      return ""
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      return ""
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    if {[is_flop $inst]} {
      return [expr {[[$load getMTerm] getName] eq "D" ? $inst : ""}]
    }
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend outputs $iterm
      }
    }
    if {[llength $outputs] != 1} {
      return ""
    }
    set net [[lindex $outputs 0] getNet]
  }
  return ""
}

# a new port buffer goes inside the core next to its pin
proc place_near {inst bterm} {
  upvar block block
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  set width [[$inst getMaster] getWidth]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# clock of every flop
set clock_of [dict create]
set scan_flops {}
foreach inst [$block getInsts] {
  if {![is_flop $inst]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {$port eq ""} {
    utl::error FLW 201 "no clock port found for [$inst getName]"
  }
  dict set clock_of [$inst getName] $port
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}

# synchronizer stages
# A flop that takes another clock's data and drives nothing but one flop of
# its own clock is taken as a synchronizer stage. It is followed in its chain
# by that flop, which its output already drives, so that a first stage never
# feeds another scan input or a scan output.
set next_stage [dict create]
set later_stage [dict create]
foreach flop $scan_flops {
  set clock [dict get $clock_of [$flop getName]]
  set foreign 0
  foreach source [crossing_inputs $flop 3] {
    if {[dict get $clock_of [$source getName]] ne $clock} {
      set foreign 1
    }
  }
  if {!$foreign} {
    continue
  }
  set second [private_successor [[$flop findITerm QN] getNet] 3]
  if {$second eq "" || $second eq $flop || ![string match SDFH* [[$second getMaster] getName]]
      || [dict get $clock_of [$second getName]] ne $clock} {
    continue
  }
  dict set next_stage [$flop getName] $second
  dict set later_stage [$second getName] 1
  puts "scan: synchronizer [$flop getName] -> [$second getName]"
}

# units of one flop, or of a synchronizer's stages, by clock
set units [dict create]
foreach flop $scan_flops {
  if {[dict exists $later_stage [$flop getName]]} {
    continue
  }
  set members [list $flop]
  while {[dict exists $next_stage [[lindex $members end] getName]]} {
    lappend members [dict get $next_stage [[lindex $members end] getName]]
  }
  lassign [centre $flop] x y
  dict lappend units [dict get $clock_of [$flop getName]] [list $x $y $members]
}

# Cuts the units of one clock into chains of equal length by height, and
# orders each chain east to west through its lower half and back through its
# upper half, so that both ends are near the scan ports on the east edge.
proc chains_by_location {units count} {
  set total 0
  foreach unit $units {
    incr total [llength [lindex $unit 2]]
  }
  set chains {}
  set group {}
  set length 0
  foreach unit [lsort -integer -index 1 $units] {
    lappend group $unit
    incr length [llength [lindex $unit 2]]
    if {$length * $count >= $total * ([llength $chains] + 1) && [llength $chains] < $count - 1} {
      lappend chains $group
      set group {}
    }
  }
  lappend chains $group
  set ordered {}
  foreach group $chains {
    set half [expr {[llength $group] / 2}]
    set lower [lsort -integer -decreasing -index 0 [lrange $group 0 [expr {$half - 1}]]]
    set upper [lsort -integer -index 0 [lrange $group $half end]]
    set flops {}
    foreach unit [concat $lower $upper] {
      lappend flops {*}[lindex $unit 2]
    }
    lappend ordered $flops
  }
  return $ordered
}

set chains [chains_by_location [dict get $units clk] 16]
lappend chains {*}[chains_by_location [dict get $units clk_ring] 1]
if {[dict size $units] != 2} {
  utl::error FLW 203 "scan flops on clocks other than clk and clk_ring: [dict keys $units]"
}

# Returns the net that the scan input's port buffer drives, adding the
# buffer when the port has none.
proc scan_input_net {port} {
  upvar block block buffer_master buffer_master
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      return [[$buffer findITerm Y] getNet]
    }
  }
  if {[llength $loads] > 0} {
    utl::error FLW 204 "$port already has loads"
  }
  set name [string map {[ _ ] {}} $port]
  set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
  set buffered [odb::dbNet_create $block ${name}_buffered]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  place_near $buffer $bterm
  return $buffered
}

# Drives the scan output's port from a net, through the port's own buffer
# when it has one, and removes the tie cell that held it low.
proc drive_scan_output {port net} {
  upvar block block buffer_master buffer_master
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set source [driver $port_net]
  if {$source ne "" && [string match BUF* [[[$source getInst] getMaster] getName]]} {
    set input [[$source getInst] findITerm A]
    set source [driver [$input getNet]]
  } else {
    set name [string map {[ _ ] {}} $port]
    set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
    if {$source ne ""} {
      $source disconnect
    }
    [$buffer findITerm Y] connect $port_net
    place_near $buffer $bterm
    set input [$buffer findITerm A]
  }
  $input disconnect
  $input connect $net
  if {$source ne "" && [string match TIE* [[[$source getInst] getMaster] getName]]} {
    set tie_net [$source getNet]
    if {$tie_net eq "NULL" || [llength [$tie_net getITerms]] == 1} {
      odb::dbInst_destroy [$source getInst]
    }
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbNet_destroy $tie_net
    }
  }
}

# stitch
set chain_file [file join $::env(RESULTS_DIR) scan_chains.tsv]
set stream [open $chain_file w]
puts $stream "chain\tposition\tinstance\tclock"
set index 0
foreach flops $chains {
  set net [scan_input_net "scan_in\[$index\]"]
  set position 0
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      $output connect $net
    }
    set name [string map {\\ {}} [$flop getName]]
    puts $stream "$index\t$position\t$name\t[dict get $clock_of [$flop getName]]"
    incr position
  }
  drive_scan_output "scan_out\[$index\]" $net
  puts "scan: chain $index on [dict get $clock_of [[lindex $flops 0] getName]], [llength $flops] flops"
  incr index
}
close $stream

# the tree stage reorders the chains from this copy and rewrites the table
file copy -force $chain_file [file join $::env(RESULTS_DIR) scan_chains_placed.tsv]
puts "scan: chain order written to $chain_file"
