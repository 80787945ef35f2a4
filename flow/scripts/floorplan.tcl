set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

# srams by role
set srams [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^g_way\[(\d+)\]\.u_data_([ab])[./]u_ram$} $name -> way half]} {
    dict set srams way$way.$half $inst
  } elseif {[regexp {^g_tag\[(\d+)\]\.u_tag[./]u_ram$} $name -> tag]} {
    dict set srams tag$tag $inst
  } else {
    utl::error FLW 101 "macro $name has no place in the floorplan"
  }
}
foreach role {way0.a way0.b way1.a way1.b way2.a way2.b way3.a way3.b tag0} {
  if {![dict exists $srams $role]} {
    utl::error FLW 102 "no SRAM found for $role"
  }
}
set master [[dict get $srams tag0] getMaster]
set sram_width [expr {double([$master getWidth]) / $dbu}]
set sram_height [expr {double([$master getHeight]) / $dbu}]

# columns from west to east
# The tag and way 2 columns stand back to back, too close for a cell row.
set channel $::env(UOC_CHANNEL_WIDTH)
set back_gap 2.16
set east_band $::env(UOC_EAST_BAND)
set columns_width [expr {5 * $sram_width + 3 * $channel + $back_gap}]
set west_band [expr {$core_ux - $core_lx - $east_band - $columns_width}]
if {$west_band < $east_band} {
  utl::error FLW 103 [format "core is %.1f um wide, too narrow for the SRAM columns" \
    [expr {$core_ux - $core_lx}]]
}
set site 0.054
proc on_site {x} {
  upvar core_lx core_lx site site
  return [expr {$core_lx + $site * round(($x - $core_lx) / $site)}]
}
set x_way0 [on_site [expr {$core_lx + $west_band}]]
set x_way1 [on_site [expr {$x_way0 + $sram_width + $channel}]]
set x_tag [on_site [expr {$x_way1 + $sram_width + $channel}]]
set x_way2 [on_site [expr {$x_tag + $sram_width + $back_gap}]]
set x_way3 [on_site [expr {$x_way2 + $sram_width + $channel}]]

# rows on the centre line
# The M4 pin pitch (0.048) and the row height (0.27) repeat together every
# 2.16 um. An unflipped SRAM whose origin is on that grid has its pins on M4
# tracks, and a mirrored one needs its origin 1.08 um off it, so the gap
# between the rows is 1.8 um plus a whole number of 2.16 um steps.
set gap [expr {1.8 + 2.16 * ceil(($::env(UOC_CENTRE_GAP) - 1.8) / 2.16)}]
set centre [expr {($core_ly + $core_uy) / 2.0}]
set y_south [expr {1.08 + 2.16 * round(($centre - $gap / 2 - $sram_height - 1.08) / 2.16)}]
set y_north [expr {$y_south + $sram_height + $gap}]

# orientations put the pins on the channel side and read data on the centre line
set placement [list \
  way0.a $x_way0 $y_north MY \
  way0.b $x_way0 $y_south R180 \
  way1.a $x_way1 $y_north R0 \
  way1.b $x_way1 $y_south MX \
  tag0   $x_tag  $y_north R0 \
  way2.a $x_way2 $y_north MY \
  way2.b $x_way2 $y_south R180 \
  way3.a $x_way3 $y_north R0 \
  way3.b $x_way3 $y_south MX]
foreach {role x y orientation} $placement {
  set name [[dict get $srams $role] getName]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  puts [format "floorplan: %-8s %-28s %8.3f %8.3f %s" $role \
    [string map {\\ {}} $name] $x $y $orientation]
}

# channel keep-outs
# The channels are capped at a partial density rather than blocked because
# the read registers and way select gates belong in them. The tag channel
# has SRAM pins on its north half only, and the south half is left to the
# stage C logic.
set y_high [expr {$y_north + $sram_height}]
set density [expr {100.0 * $::env(UOC_CHANNEL_DENSITY)}]
foreach {name x_low x_high y_low} [list \
  channel_0_1 [expr {$x_way0 + $sram_width}] $x_way1 $y_south \
  tag_channel [expr {$x_way1 + $sram_width}] $x_tag $y_north \
  channel_2_3 [expr {$x_way2 + $sram_width}] $x_way3 $y_south] {
  create_blockage -region [list $x_low $y_low $x_high $y_high] -max_density $density
  puts [format "floorplan: %-11s x %.3f to %.3f (%.3f um), y %.3f to %.3f, density %.0f%%" \
    $name $x_low $x_high [expr {$x_high - $x_low}] $y_low $y_high $density]
}

puts [format "floorplan: west band %.3f um, east band %.3f um, centre gap %.3f um" \
  [expr {$x_way0 - $core_lx}] [expr {$core_ux - $x_way3 - $sram_width}] $gap]

source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] scan_swap.tcl]
