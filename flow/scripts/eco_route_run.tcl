# route of an ECO's changed nets
set stem [expr {[info exists ::env(UOC_ROUTE_STEM)] ? $::env(UOC_ROUTE_STEM) : "5_4_eco"}]
set sdc [expr {[info exists ::env(UOC_ROUTE_SDC)] ? $::env(UOC_ROUTE_SDC) : "5_route.sdc"}]
source $::env(SCRIPTS_DIR)/load.tcl
load_design ${stem}_cleared.odb $sdc
source [file join [file dirname [info script]] global_route_pre.tcl]
source [file join [file dirname [info script]] eco_route.tcl]
# With UOC_ROUTE_FRESH_GRT=1 every net gets a fresh global route first,
# with the timing-critical nets preferred in the congestion iterations and
# the long nets kept off the resistive layers. On r19's ECO revision the
# guides of an incremental global route sent the moved nets round the
# south strip (output setup -1,100.6 ps after detailed routing), and a plain
# fresh global route sent the clock gates' enable nets round (setup
# -239.7 ps); with both options the same database read +7.5 ps and 0 TNS on
# global-route parasitics, against -173.5 ps without them. The nets that
# keep their wires lose these guides again in eco_route.
# The same fresh global route runs where more than half of the nets to route
# have no guides: a route of a few changed nets saves the database without
# the guides of every net that kept its wires (eco_drop_guides_of_wired_nets),
# and on r35's ECO revision the whole-block route of the second slew repair
# after the timing ECO's second round then had 62,790 unguided nets, for
# which the incremental global route gave 1,677 guides, and 62,790 nets were
# left without wires (FLW-0125). With this rule that route ended (r38), but
# its fresh routes left -85.3 ps of setup and 155 pins over the slew limit,
# whose swaps took the revision over its 3% limit (2,205 cells) with 91
# pins still over at sign-off: eco_route now puts back the guides of the
# nets that keep their wires before the database is saved
# (eco_restore_guides), so that a later route has them and this rule is
# only the fallback.
set unwired [eco_unwired_nets]
set unguided 0
foreach net $unwired {
  if {[llength [$net getGuides]] == 0} {
    incr unguided
  }
}
set fresh [expr {[info exists ::env(UOC_ROUTE_FRESH_GRT)] && $::env(UOC_ROUTE_FRESH_GRT)}]
if {!$fresh && 2 * $unguided > [llength $unwired]} {
  puts "eco_route_run: $unguided of [llength $unwired] nets to route have no guides; every net gets a fresh global route"
  set fresh 1
}
if {$fresh} {
  # the ECO revision's share (eco/config.mk); 10 where it is not set
  set critical [expr {[info exists ::env(UOC_ROUTE_CRITICAL_NETS)] ? $::env(UOC_ROUTE_CRITICAL_NETS) : 10}]
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  global_route -congestion_iterations 30 -verbose \
    -critical_nets_percentage $critical -resistance_aware
}
set drc_report $::env(REPORTS_DIR)/${stem}_drc.rpt
eco_route $drc_report $::env(LOG_DIR)/${stem}_route.log 0
check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas.log

# A route that is not the loop's last attempt (UOC_ROUTE_LAST_ATTEMPT,
# eco_route_loop.sh) fails when it ends with violations, and the loop then
# routes every signal net again. On r46 the timing ECO's round 2 routed
# 1,705 nets around its 7 slew buffers, 3 resized cells and 1 hold buffer;
# its violations fell to 4 by the 7th iteration and rose to a few hundred
# by the 64th, and that database went on to the final stage. The last
# attempt's database goes on as before, and sign-off reads its violations.
set violations 0
set report [open $drc_report]
foreach line [split [read $report] \n] {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $report
puts "eco_route_run: $violations routing violations left"
if {$violations > 0 && !([info exists ::env(UOC_ROUTE_LAST_ATTEMPT)] && $::env(UOC_ROUTE_LAST_ATTEMPT))} {
  utl::error FLW 127 "$violations routing violations are left after the ECO's route"
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/${stem}.odb
orfs_write_sdc $::env(RESULTS_DIR)/${stem}.sdc
