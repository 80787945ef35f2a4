set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set scan_area [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu}]

# instance area
set macro_area 0.0
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match DFFHQNx* [$master getName]]} {
    # every plain flop becomes SDFHx1 in the scan swap after this step
    set cell_area [expr {$cell_area + $scan_area}]
    incr flops
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The core is fixed at UOC_CORE_WIDTH by UOC_CORE_HEIGHT, the outline of
# run r12, which the specification's goal for the die area keeps: the
# utilization must be met by the cells, not by a larger die. The area is
# still worked out below, to print the utilization that the cells give.
set growth $::env(UOC_CELL_GROWTH)
set site_width 0.054
set row_height 0.27
set core_width $::env(UOC_CORE_WIDTH)
set core_height $::env(UOC_CORE_HEIGHT)
if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6
    || abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6} {
  puts "outline: the core $core_width x $core_height um is off the site and row grid"
  exit 1
}

# the margin is a whole number of 2.16 um steps, so the core keeps the
# row, site and M4 track grids that the SRAM placement relies on
set margin $::env(UOC_CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

# ORFS reads DIE_AREA and CORE_AREA right after this hook
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
unset -nocomplain ::env(CORE_UTILIZATION)

puts [format "outline: %.0f um2 of SRAM, %.0f um2 of cells with %d flops as scan flops" \
  $macro_area $cell_area $flops]
puts [format "outline: %.0f um2 of cells after %.0f%% growth, core %.3f x %.3f um, die %.3f x %.3f um" \
  [expr {$cell_area * (1.0 + $growth)}] [expr {100.0 * $growth}] \
  $core_width $core_height $die_width $die_height]
puts [format "outline: utilization %.1f%% with the scan netlist, %.1f%% after growth" \
  [expr {100.0 * ($macro_area + $cell_area) / ($core_width * $core_height)}] \
  [expr {100.0 * ($macro_area + $cell_area * (1.0 + $growth)) / ($core_width * $core_height)}]]
