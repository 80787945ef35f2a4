set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set middle [expr {$die_width / 2.0}]

# track positions of the pin layers
set tracks [dict create]
foreach layer {M4 M5 M6} {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  dict set tracks $layer x [$grid getGridX]
  dict set tracks $layer y [$grid getGridY]
}

# ports by prefix, buses in bit order
set ports [dict create]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base bit
  if {$bit eq ""} {
    set bit 0
  }
  dict set ports $name [list $base $bit]
}

proc pins_with_prefix {prefixes} {
  upvar ports ports
  set found {}
  foreach name [dict keys $ports] {
    lassign [dict get $ports $name] base bit
    foreach prefix $prefixes {
      if {[string match $prefix $base]} {
        lappend found [list $base $bit $name]
        break
      }
    }
  }
  set names {}
  foreach entry [lsort -index 0 [lsort -integer -index 1 $found]] {
    lappend names [lindex $entry 2]
  }
  foreach name $names {
    dict unset ports $name
  }
  return $names
}

# Spreads pins evenly over one edge segment, cycling through the layers, and
# puts each on the nearest track of its layer. The step is at least two grid
# units, so that pins on one layer stay two tracks apart or more.
proc place_pin_row {names edge layers low high grid} {
  upvar die_width die_width die_height die_height tracks tracks dbu dbu
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {$grid * floor(($high - $low) / $count / $grid)}]
  if {$step < 2 * $grid / [llength $layers]} {
    utl::error FLW 111 "$count pins do not fit on the $edge edge between $low and $high"
  }
  set start [expr {$low + ($high - $low - $step * ($count - 1)) / 2.0}]
  set axis [expr {$edge in {north south} ? "x" : "y"}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set grid_lines [dict get $tracks $layer $axis]
    set first [lindex $grid_lines 0]
    set pitch [expr {[lindex $grid_lines 1] - $first}]
    set nominal [expr {round(($start + $index * $step) * $dbu)}]
    set position [expr {double($first + $pitch * round(double($nominal - $first) / $pitch)) / $dbu}]
    set width [expr {$layer eq "M6" ? 0.032 : 0.024}]
    switch $edge {
      north {set location [list $position [expr {$die_height - 0.096}]]; set size [list $width 0.192]}
      south {set location [list $position 0.096]; set size [list $width 0.192]}
      west {set location [list 0.096 $position]; set size [list 0.192 $width]}
      east {set location [list [expr {$die_width - 0.096}] $position]; set size [list 0.192 $width]}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index
  }
  puts [format "pins: %4d on the %-5s edge, %s, %.3f to %.3f um, step %.3f um" \
    $count $edge [join $layers /] $start $position $step]
}

# predictor on the west edge
set west [pins_with_prefix {pw_* redir_*}]
place_pin_row $west west {M4 M6} [expr {$core_ly + 2}] [expr {$core_uy - 2}] 0.192

# decoders on the north edge, core clock and reset in the middle
# The misses take the west end, nearest the window queue that they come from.
set north [concat [pins_with_prefix miss_*] [pins_with_prefix fill_*]]
set half [expr {[llength $north] / 2}]
place_pin_row [lrange $north 0 [expr {$half - 1}]] north M5 \
  [expr {$core_lx + 2}] [expr {$middle - 2}] 0.048
place_pin_row [pins_with_prefix {clk rst_n}] north M5 [expr {$middle - 1}] [expr {$middle + 1}] 0.048
place_pin_row [lrange $north $half end] north M5 \
  [expr {$middle + 2}] [expr {$core_ux - 2}] 0.048

# micro-op queue on the south edge
# The east half is kept free of pins for the revision that moves the micro-op bus there.
place_pin_row [pins_with_prefix uq_*] south M5 [expr {$core_lx + 2}] [expr {$middle - 2}] 0.048

# ring and scan on the east edge
# The chains run from south to north in port order, so that chain k can be
# stitched in the k-th band of flops by height.
set east {}
set chain_ports [pins_with_prefix {scan_in scan_out}]
for {set chain 0} {$chain < 8} {incr chain} {
  lappend east "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend east {*}[pins_with_prefix {scan_en scan_mode clk_ring rst_ring_n ring_*}]
lappend east "scan_in\[16\]" "scan_out\[16\]"
for {set chain 8} {$chain < 16} {incr chain} {
  lappend east "scan_in\[$chain\]" "scan_out\[$chain\]"
}
if {[llength $chain_ports] != 34} {
  utl::error FLW 112 "expected 17 scan inputs and 17 scan outputs"
}
place_pin_row $east east {M4 M6} [expr {$core_ly + 2}] [expr {$core_uy - 2}] 0.192

if {[dict size $ports] > 0} {
  utl::error FLW 113 "ports with no interface edge: [dict keys $ports]"
}
