# Each chain is reordered so that flops on one clock net follow each other.
# Stitched by location before the tree, a chain hops between gated and free
# branches, and every hop between branches is a hold path with the skew
# between them. After the reorder a chain crosses between clock nets about
# once for each net it visits.

set block [ord::get_db_block]

proc scan_load {net} {
  set found ""
  foreach pin [$net getITerms] {
    if {[[$pin getMTerm] getName] eq "SI"} {
      set found $pin
    }
  }
  return $found
}

proc clock_net_of {flop} {
  return [[$flop findITerm CLK] getNet]
}

# whether a flop's output reaches the next flop's data input alone, through
# at most three gates, as a synchronizer's first stage reaches its second
proc feeds_alone {flop next} {
  set net [[$flop findITerm QN] getNet]
  for {set level 0} {$level <= 3} {incr level} {
    set loads {}
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal] && [[$pin getMTerm] getName] ne "SI"} {
        lappend loads $pin
      }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
      return 0
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    if {$inst eq $next} {
      return [expr {[[$load getMTerm] getName] eq "D"}]
    }
    set outputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal]} {
        lappend outputs $pin
      }
    }
    if {[llength $outputs] != 1 || [[lindex $outputs 0] getNet] eq "NULL"} {
      return 0
    }
    set net [[lindex $outputs 0] getNet]
  }
  return 0
}

# chains as stitched, from the copy of the table written at placement,
# which names instances without the escapes of the database. The table
# itself is rewritten below, so a second run of this stage reads the copy.
set flop_named [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set flop_named [string map {\\ {}} [$inst getName]] $inst
  }
}
set table [file join $::env(RESULTS_DIR) scan_chains.tsv]
set chains [dict create]
set input [open [file join $::env(RESULTS_DIR) scan_chains_placed.tsv]]
gets $input
while {[gets $input line] >= 0} {
  lassign [split $line "\t"] index position name clock
  if {![dict exists $flop_named $name]} {
    utl::error FLW 211 "scan flop $name of chain $index not found"
  }
  dict lappend chains $index [dict get $flop_named $name]
}
close $input

set stream [open $table w]
puts $stream "chain\tposition\tinstance\tclock"
set crossings_before 0
set crossings_after 0

dict for {index flops} $chains {
  set head_net [[[lindex $flops 0] findITerm SI] getNet]
  set port_buffer [$block findInst "scan_out_${index}_buffer"]
  if {$port_buffer eq "NULL"} {
    utl::error FLW 210 "scan_out\[$index\] has no port buffer"
  }

  # units: a synchronizer's stages stay together and in order
  set units {}
  set unit {}
  foreach flop $flops {
    if {[llength $unit] > 0} {
      if {[feeds_alone [lindex $unit end] $flop]} {
        lappend unit $flop
        continue
      }
      lappend units $unit
    }
    set unit [list $flop]
  }
  lappend units $unit

  # group the units by clock net, in order of first appearance
  set order {}
  set groups [dict create]
  foreach unit $units {
    set key [[clock_net_of [lindex $unit 0]] getName]
    if {![dict exists $groups $key]} {
      lappend order $key
    }
    dict lappend groups $key $unit
  }
  set chain {}
  foreach key $order {
    foreach unit [dict get $groups $key] {
      lappend chain {*}$unit
    }
  }

  # restitch, each scan input straight from the flop before it
  foreach flop $flops {
    [$flop findITerm SI] disconnect
  }
  set net $head_net
  set position 0
  foreach flop $chain {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    set name [string map {\\ {}} [$flop getName]]
    puts $stream "$index\t$position\t$name\t[expr {$index == 16 ? "clk_ring" : "clk"}]"
    incr position
  }
  set port_input [$port_buffer findITerm A]
  $port_input disconnect
  $port_input connect $net

  for {set k 1} {$k < [llength $flops]} {incr k} {
    if {[clock_net_of [lindex $flops $k]] ne [clock_net_of [lindex $flops [expr {$k - 1}]]]} {
      incr crossings_before
    }
    if {[clock_net_of [lindex $chain $k]] ne [clock_net_of [lindex $chain [expr {$k - 1}]]]} {
      incr crossings_after
    }
  }
}
close $stream
puts "scan_reorder: chain hops between clock nets $crossings_before before, $crossings_after after"

# buffers that only served the old scan connections
# They are removed by the resizer, which keeps the timer's graph in step;
# destroyed in the database alone they crashed a later repair_design (r14).
set buffers 0
while {1} {
  set names {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} {
      continue
    }
    lappend names [$inst getName]
  }
  if {[llength $names] == 0} {
    break
  }
  estimate_parasitics -placement
  remove_buffers {*}$names
  incr buffers [llength $names]
}
puts "scan_reorder: $buffers buffers without loads removed"
