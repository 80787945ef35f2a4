source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner $::env(CORNERS)
set views $::env(UOC_VIEWS)
set side $::env(UOC_CHECK_SIDE)
set figures $views/check/design_$corner.txt
set wrapper $views/check/uoc_wrapper.v
file mkdir $views/check

# Both sides are timed with the SDC that the Liberty was written from. An
# input's figure is the latest (setup) or earliest (hold) arrival that still
# meets its checks, and an output's figure is its arrival, each from the
# clock edge at the clock port. None depends on the reference pins of the
# budgets, which exist only on the design side.
set tolerance_ps 5.0
set tolerance_pct 2.0

if {$side eq "design"} {
  read_db $::env(RESULTS_DIR)/6_final.odb
} else {
  if {![file exists $figures] || ![file exists $::env(UOC_CHECK_LIB)]} {
    puts "FAIL view check: $figures or $::env(UOC_CHECK_LIB) is missing"
    exit 1
  }
  read_lef $::env(TECH_LEF)
  read_lef $views/uoc.lef
  read_liberty -corner $corner $::env(UOC_CHECK_LIB)
  read_verilog $wrapper
  link_design uoc_wrapper
}
set ::clock_tree_built 1
source $views/uoc_views.sdc
set_propagated_clock [all_clocks]
if {$side eq "design"} {
  read_spef $views/uoc_$corner.spef
}

# write_timing_model leaves the derates out of its arcs, and the core applies
# its own, so both sides are timed without them
set_timing_derate -early 1.0 -cell_delay -net_delay
set_timing_derate -late 1.0 -cell_delay -net_delay
if {$side eq "design"} {
  set_timing_derate -early 1.0 -cell_delay [get_lib_cells */fakeram7_64x256]
  set_timing_derate -late 1.0 -cell_delay [get_lib_cells */fakeram7_64x256]
}

# port figures
# Pin properties come from one full timing update, which is far quicker
# than a path search from or to each port.
proc port_figure {port kind} {
  set pin [sta::get_port_pin $port]
  set values {}
  foreach edge {rise fall} {
    set delay [expr {$kind in {setup max} ? "max" : "min"}]
    set arrival [get_property $pin arrival_${delay}_$edge]
    set slack [get_property $pin slack_${delay}_$edge]
    if {$arrival eq "" || abs($arrival) > 1e20 || $slack eq "" || abs($slack) > 1e20} {
      continue
    }
    switch $kind {
      setup {lappend values [expr {$arrival + $slack}]}
      hold {lappend values [expr {$arrival - $slack}]}
      default {lappend values $arrival}
    }
  }
  if {![llength $values]} {
    return {}
  }
  return [expr {$kind in {setup min} ? [tcl::mathfunc::min {*}$values] : [tcl::mathfunc::max {*}$values]}]
}

# ports whose paths pass an SRAM, through combinational cells only
proc sram_ports {} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach direction {output input} {
    set pending {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm getIoType] eq [string toupper $direction] && [$iterm getNet] ne "NULL"} {
            lappend pending [$iterm getNet]
          }
        }
      }
    }
    set seen [dict create]
    while {[llength $pending]} {
      set pending [lassign $pending net]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        dict set found [$bterm getName] 1
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set onward [expr {$direction eq "output" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
        if {!$onward || [$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]} {
          continue
        }
        foreach other [$inst getITerms] {
          set next [expr {$direction eq "output" ? [$other isOutputSignal] : [$other isInputSignal]}]
          if {$next && [$other getNet] ne "NULL"} {
            lappend pending [$other getNet]
          }
        }
      }
    }
  }
  return $found
}

set estimated [expr {$side eq "design" ? [sram_ports] : [dict create]}]
set found [dict create]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {clk clk_ring} || [get_property $port direction] ni {input output}} {
    continue
  }

  # an input that reaches no cell has no figure on either side
  if {$side eq "design" && [get_property $port direction] eq "input"} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      continue
    }
  }
  set kinds [expr {[get_property $port direction] eq "input" ? {setup hold} : {max min}}]
  foreach kind $kinds {
    set value [port_figure $port $kind]
    if {$value ne ""} {
      dict set found [list $name $kind] [list $value [dict exists $estimated $name]]
    }
  }
}

if {$side eq "design"} {
  set file [open $figures w]
  dict for {key figure} $found {
    puts $file [concat $key $figure]
  }
  close $file

  # a top with the block's ports, for the Liberty side
  set buses [dict create]
  set directions [dict create]
  foreach port [get_ports *] {
    if {[get_property $port direction] ni {input output}} {
      continue
    }
    set name [get_full_name $port]
    set bit -1
    regexp {^(.*)\[(\d+)\]$} $name -> name bit
    dict set directions $name [get_property $port direction]
    if {![dict exists $buses $name] || $bit > [dict get $buses $name]} {
      dict set buses $name $bit
    }
  }
  set file [open $wrapper w]
  puts $file "module uoc_wrapper ([join [dict keys $buses] {, }]);"
  set connections {}
  dict for {name high} $buses {
    set range [expr {$high >= 0 ? "\[$high:0\] " : ""}]
    puts $file "  [dict get $directions $name] $range$name;"
    lappend connections ".$name\($name\)"
  }
  puts $file "  uoc u_uoc ([join $connections {, }]);"
  puts $file "endmodule"
  close $file
  puts "view check: [dict size $found] figures of the routed design at $corner in $figures"
  exit 0
}

# Liberty against the routed design
set file [open $figures]
set expected [dict create]
foreach line [split [read $file] "\n"] {
  if {[llength $line] == 4} {
    dict set expected [lrange $line 0 1] [lrange $line 2 3]
  }
}
close $file
if {![dict size $expected]} {
  puts "FAIL view check: $figures holds no figure"
  exit 1
}
puts [format "view check at %s: tolerance %.1f ps or %.1f%%, whichever is larger" $corner $tolerance_ps $tolerance_pct]

# A Liberty check arc is taken from the clock pin, so it cannot carry a
# maximum delay that ignores the clock's latency. Such ports (the resets)
# are printed but not judged, and the integration manual gives their
# constraint to the top level.
set latency_free {}
set file [open $views/uoc_views.sdc]
foreach line [split [read $file] "\n"] {
  if {[regexp {^set_max_delay .*-ignore_clock_latency .*-from \[get_ports ([^\]]+)\]} $line -> ports]} {
    lappend latency_free {*}$ports
  }
}
close $file
set failures 0
set estimates 0
set unjudged 0
dict for {key figure} $expected {
  lassign $key name kind
  lassign $figure design estimate
  set note [expr {$estimate ? " (estimate, typical-only SRAM view)" : ""}]
  incr estimates $estimate
  if {![dict exists $found $key]} {
    puts "FAIL view check: $name $kind is [format %.1f $design] ps in the design and has no arc in the Liberty$note"
    incr failures
    continue
  }
  set model [lindex [dict get $found $key] 0]
  set difference [expr {$model - $design}]
  set allowed [expr {max($tolerance_ps, abs($design) * $tolerance_pct / 100.0)}]
  set line [format "%s %s: Liberty %.1f ps, design %.1f ps, difference %+.1f ps, allowed %.1f ps%s" \
    $name $kind $model $design $difference $allowed $note]
  # write_timing_model gives each output arc one delay, the late one, so an
  # output's earliest arrival is printed but not judged
  if {$kind eq "min"} {
    puts "view check: $line, not judged"
    incr unjudged
    continue
  }
  if {$kind eq "setup" && $name in $latency_free} {
    puts "view check: $line, not judged (a maximum delay without clock latency)"
    incr unjudged
    continue
  }
  if {abs($difference) > $allowed} {
    puts "FAIL view check: $line"
    incr failures
  } else {
    puts "view check: $line"
  }
}
dict for {key figure} $found {
  if {![dict exists $expected $key]} {
    puts "FAIL view check: [join $key] has an arc in the Liberty and none in the design"
    incr failures
  }
}
puts "view check at $corner: [dict size $expected] figures, $estimates estimates, $unjudged not judged, $failures failures"
exit [expr {$failures > 0}]
