set mode $::env(UOC_VIEW_MODE)
set sdc [file join [file dirname [info script]] .. sdc]
set files [dict create func [list $sdc/func.sdc $::env(UOC_SDC_BASE)] shift [list $sdc/shift.sdc]]

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# the mode's sign-off constraints, with the reference pins of the built tree
set ::clock_tree_built 1
foreach name [dict get $files $mode] {
  source $name
}
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(UOC_VIEWS)/uoc_$mode.sdc
