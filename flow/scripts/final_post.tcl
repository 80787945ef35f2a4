# per corner timing
# Each corner reads the SPEF under its own name, so the fast corner's hold
# is timed on its own parasitics and not on the slow corner's.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]

set report $::env(REPORTS_DIR)/6_corners.rpt
file delete $report
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -scenes $corner -format full_clock_expanded >> $report
  report_checks -path_delay min -scenes $corner -format full_clock_expanded >> $report
  report_clock_skew -setup -scenes $corner >> $report
}
report_tns >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
