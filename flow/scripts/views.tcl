# make runs this once a corner with CORNERS set to that corner alone,
# because with several loaded every timing model gets the slow corner's
# clock to output.
set view_corner $::env(CORNERS)
set views $::env(UOC_VIEWS)
file mkdir $views

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# constraints without driving cells
# The views carry the sign-off constraints of mode func, not the flow's.
# write_timing_model counts the driving cell into every arc, and the top
# level times its own drivers into the pins, so a driving cell in the views
# would be counted twice. With the clock alone left without one, the view
# check of r14 found the inputs' figures off by about the drive into each
# port's net (miss_ready 20 ps, the pw_ inputs 10 ps, 131 figures out of
# tolerance at SS), and without any, 11.
set constraints ""
foreach name [list [file join [file dirname [info script]] .. sdc func.sdc] $::env(UOC_SDC_BASE)] {
  set file [open $name]
  append constraints [read $file] "\n"
  close $file
}
regsub -all {set_driving_cell[^\n]*\n} $constraints {} constraints
set view_sdc $views/uoc_views.sdc
set file [open $view_sdc w]
puts -nonewline $file $constraints
close $file

set ::clock_tree_built 1
source $view_sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# parasitics
# They are read back after the SDC because a load set later is timed wrongly
# until the SPEF is read again.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/uoc_$view_corner.spef
read_spef $views/uoc_$view_corner.spef

write_timing_model -scene $view_corner -library_name uoc_$view_corner -cell_name uoc $views/uoc_$view_corner.lib

# corner-free views
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/uoc.lef
  write_verilog -remove_cells [find_physical_only_masters] $views/uoc.v
}
