# long nets after the last incremental route
# Repair at global route runs before the setup and hold repair and their
# incremental routes, which took some long nets of the placement buffers
# round the SRAM rows (r15 ended global route with five at up to 391 ps,
# and r14's extraction found 29 up to 693 ps, the detailed route about 1.7
# times as slow as the global estimate). Slew is repaired once more on the
# final global routes, with a wider margin than the flow's 20%. On a fresh
# global route of r15's database a margin of 40% found 517 nets and added
# 853 buffers (0.7% of the area), more than the stage's own routes should
# leave, so the margin is 35%.
estimate_parasitics -global_routing
puts "global_route_post: before"
report_worst_slack -max
report_worst_slack -min
repair_design -verbose -slew_margin $::env(UOC_GRT_SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew.rpt
estimate_parasitics -global_routing
puts "global_route_post: after the slew repair"
report_worst_slack -max
report_worst_slack -min

# setup and hold on the final routes
# On r17 the stage's own repair left -22.3 ps of setup, and the incremental
# route after it took that to -82.8 ps (legalization had moved no cell by
# more than 2.4 um, and the antenna repair found nothing), -59.4 ps after
# the slew repair, so timing is repaired once more on the routes that the
# detailed route follows.
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_timing.rpt
estimate_parasitics -global_routing
puts "global_route_post: after"
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min

# slew after the last incremental route (base slew fix only)
# The incremental route after the timing repair can take nets of the
# placement's repair buffers round the SRAMs again: on r27 sign-off found 11
# pins over the slew limit (worst 604 ps), with nothing repairing slew after
# that route. While any pin is over the limit, slew is repaired with the
# stage's margin and the changed nets are routed again.
if {[info exists ::env(UOC_GRT_SLEW_ROUNDS)]} {
  for {set round 1} {$round <= $::env(UOC_GRT_SLEW_ROUNDS)} {incr round} {
    set over [sta::max_slew_violation_count]
    puts "global_route_post: slew round $round, $over pins over the slew limit"
    if {$over == 0} {
      break
    }
    repair_design -verbose -slew_margin $::env(UOC_GRT_SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_$round.rpt
    estimate_parasitics -global_routing
  }
  puts "global_route_post: after the slew rounds, [sta::max_slew_violation_count] pins over the slew limit"
  report_check_types -max_slew -max_capacitance -violators
  report_worst_slack -max
  report_worst_slack -min
}
