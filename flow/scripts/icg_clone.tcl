# Each clock gate is split into copies that drive one local group of
# registers each. Left whole, a gate that clocks a wide register sits at the
# top of a deep subtree, so its clock pin arrives about 200 ps ahead of its
# registers and its enable loses that time (run r09). A copy with one small
# group has almost no subtree below it, and the tree builder then clocks it
# only the gate's own delay ahead of the registers.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set group_size $::env(UOC_GATE_GROUP_SIZE)
set group_span [expr {$::env(UOC_GATE_GROUP_SPAN) * $dbu}]
set gate_master [[ord::get_db] findMaster $::env(UOC_GATE_CELL)]

proc pin_point {pin} {
  set box [[$pin getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# halve a group across its longer side until it is small and compact
proc split_group {pins size span} {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [pin_point $pin] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] <= $size && $width + $height <= $span} {
    return [list $pins]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach pin $pins {
    lappend keyed [list [lindex [pin_point $pin] $axis] $pin]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [split_group [lrange $sorted $half end] $size $span]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set enable_master [[ord::get_db] findMaster $::env(UOC_GATE_ENABLE_BUFFER)]
set copies 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach pin [$gated getITerms] {
    if {[$pin isInputSignal]} {
      lappend sinks $pin
    }
  }
  set groups [split_group $sinks $group_size $group_span]
  $gate swapMaster $gate_master

  set index 0
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach pin $group {
      lassign [pin_point $pin] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]

    # the first group keeps the gate and its net
    if {$index == 0} {
      $gate setLocation $x $y
      incr index
      continue
    }
    set name "[$gate getName]_copy$index"
    set copy [odb::dbInst_create $block $gate_master $name]
    set net [odb::dbNet_create $block "[$gated getName]_copy$index"]
    $net setSigType CLOCK
    foreach term {CLK ENA SE} {
      [$copy findITerm $term] connect [[$gate findITerm $term] getNet]
    }
    [$copy findITerm GCLK] connect $net
    foreach pin $group {
      $pin disconnect
      $pin connect $net
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr index
    incr copies
  }
  # one buffer amid the copies carries the enable to them, so the enable
  # crosses to the group once and then fans out locally
  if {$index > 1} {
    set enable [[$gate findITerm ENA] getNet]
    set local [odb::dbNet_create $block "[$gate getName]_enable"]
    set buffer [odb::dbInst_create $block $enable_master "[$gate getName]_enable_buffer"]
    [$buffer findITerm A] connect $enable
    [$buffer findITerm Y] connect $local
    set sum_x 0
    set sum_y 0
    set members [list $gate]
    for {set k 1} {$k < $index} {incr k} {
      lappend members [$block findInst "[$gate getName]_copy$k"]
    }
    foreach member $members {
      set pin [$member findITerm ENA]
      $pin disconnect
      $pin connect $local
      set box [$member getBBox]
      incr sum_x [$box xMin]
      incr sum_y [$box yMin]
    }
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED

    # enable clusters (base slew fix only: UOC_GATE_ENABLE_CLUSTER_SIZE,
    # flow/route.mk)
    # On r33 the read-register gate's 62 copies spread over the die, and the
    # repair gave their enable net two BUFx24 wire repeaters, one of them on
    # a 343 um net to 18 copies from (32, 90) um to (146, 27) um: its far
    # pins saw 193 ps of slew, so 62.6 ps of the ICG's enable setup time,
    # and 23 of them missed setup by up to 20.3 ps at sign-off on a path that
    # is SLVT throughout. The copies' enable pins are split into compact
    # groups by the same halving as the registers, and each group gets a
    # buffer amid it on a net of its own, so that every enable pin sees a
    # short net and the long nets end at buffer inputs.
    if {[info exists ::env(UOC_GATE_ENABLE_CLUSTER_SIZE)]} {
      set enable_pins {}
      foreach member $members {
        lappend enable_pins [$member findITerm ENA]
      }
      set clusters [split_group $enable_pins $::env(UOC_GATE_ENABLE_CLUSTER_SIZE) \
        [expr {$::env(UOC_GATE_ENABLE_CLUSTER_SPAN) * $dbu}]]
      if {[llength $clusters] > 1} {
        set k 0
        foreach cluster $clusters {
          set cluster_net [odb::dbNet_create $block "[$gate getName]_enable_$k"]
          set cluster_buffer [odb::dbInst_create $block $enable_master "[$gate getName]_enable_cluster_$k"]
          [$cluster_buffer findITerm A] connect $local
          [$cluster_buffer findITerm Y] connect $cluster_net
          set sum_x 0
          set sum_y 0
          foreach pin $cluster {
            lassign [pin_point $pin] x y
            incr sum_x $x
            incr sum_y $y
            $pin disconnect
            $pin connect $cluster_net
          }
          $cluster_buffer setLocation [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]
          $cluster_buffer setPlacementStatus PLACED
          incr k
        }
        puts "icg_clone: [$gate getName] enable to [llength $members] gates in $k clusters"
      }
    }
  }
  puts "icg_clone: [$gate getName] [llength $sinks] registers in [llength $groups] groups"
}
puts "icg_clone: [llength $gates] gates, $copies copies added"

# scan enable to the gates
# Every gate's SE pin is taken off the nets that placement buffered for the
# original gates and joined to a buffer of its own group, placed amid the
# group. The groups hang on the scan_en port's net, which repair_design then
# buffers, so no SE pin sees the long nets that the copies would make.
set scan_net [[$block findBTerm scan_en] getNet]
set se_pins {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm SE]
    $pin disconnect
    lappend se_pins $pin
  }
}
set se_master [[ord::get_db] findMaster $::env(UOC_SCAN_ENABLE_BUFFER)]
set se_index 0
foreach group [split_group $se_pins $::env(UOC_SCAN_ENABLE_GROUP) [expr {$::env(UOC_SCAN_ENABLE_SPAN) * $dbu}]] {
  set sum_x 0
  set sum_y 0
  foreach pin $group {
    lassign [pin_point $pin] x y
    incr sum_x $x
    incr sum_y $y
  }
  set buffer [odb::dbInst_create $block $se_master scan_enable_buffer_$se_index]
  set net [odb::dbNet_create $block scan_enable_$se_index]
  [$buffer findITerm A] connect $scan_net
  [$buffer findITerm Y] connect $net
  foreach pin $group {
    $pin connect $net
  }
  $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
  $buffer setPlacementStatus PLACED
  incr se_index
}
puts "icg_clone: [llength $se_pins] SE pins on $se_index scan enable buffers"

# buffers left without loads
# Placement's buffers on the old SE nets can be left driving nothing, some in
# chains, so they are removed by the resizer until none is left.
while {1} {
  set names {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} {
      continue
    }
    lappend names [$inst getName]
  }
  puts "icg_clone: [llength $names] unloaded buffers removed"
  if {[llength $names] == 0} {
    break
  }
  estimate_parasitics -placement
  remove_buffers {*}$names
}

# the enables now fan out to the copies
estimate_parasitics -placement
repair_design
detailed_placement
