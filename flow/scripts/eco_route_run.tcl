# route of an ECO's changed nets
set stem [expr {[info exists ::env(UOC_ROUTE_STEM)] ? $::env(UOC_ROUTE_STEM) : "5_4_eco"}]
set sdc [expr {[info exists ::env(UOC_ROUTE_SDC)] ? $::env(UOC_ROUTE_SDC) : "5_route.sdc"}]
source $::env(SCRIPTS_DIR)/load.tcl
load_design ${stem}_cleared.odb $sdc
source [file join [file dirname [info script]] global_route_pre.tcl]
source [file join [file dirname [info script]] eco_route.tcl]
eco_route $::env(REPORTS_DIR)/${stem}_drc.rpt $::env(LOG_DIR)/${stem}_route.log 0
check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas.log

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/${stem}.odb
orfs_write_sdc $::env(RESULTS_DIR)/${stem}.sdc
