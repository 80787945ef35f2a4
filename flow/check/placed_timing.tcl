# setup timing of the placed database after one round of repair, with ideal clocks; nothing is written
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

puts "before repair"
report_worst_slack -max
report_tns

repair_timing -setup -skip_pin_swap
puts "after repair"
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
