# route of the timing ECO's changed nets
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_cleared.odb 5_route.sdc
source [file join [file dirname [info script]] global_route_pre.tcl]
source [file join [file dirname [info script]] eco_route.tcl]
eco_route $::env(REPORTS_DIR)/5_4_eco_drc.rpt $::env(LOG_DIR)/5_4_eco_route.log 0
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
