# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# test mode high, so the reset synchronizers are bypassed and the SRAM chip enables are held low
set_case_analysis 1 [get_ports scan_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# the SRAM has only a typical view, so its delays get twice the derate of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival clk_ring]

# ports on clk; the resets are constrained on their own below
set ring_side [get_ports {clk clk_ring rst_n rst_ring_n ring_* scan_in[16] scan_out[16]}]
set core_in {}
foreach port [all_inputs] {
  if {[lsearch -exact $ring_side $port] < 0} { lappend core_in $port }
}
set core_out {}
foreach port [all_outputs] {
  if {[lsearch -exact $ring_side $port] < 0} { lappend core_out $port }
}
set_input_delay {*}$core -max 4000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0 $core_out

# ports on clk_ring
set ring_in [get_ports {ring_data_in ring_shift ring_update scan_in[16]}]
set ring_out [get_ports {ring_data_out scan_out[16]}]
set_input_delay {*}$ring -max 4000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 4000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# scan enable
# scan_en is left free, since the tester lowers it for each capture pulse and
# raises it for the next shift. Chain 16 shifts on clk_ring, so scan_en is
# timed against both clocks. The launch on the other clock is bounded by the
# shift period rather than by the crossing bounds below, which would count
# its 4,000 ps input delay against one functional core period.
set_input_delay {*}$ring -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$ring -min 0 -add_delay [get_ports scan_en]
set_max_delay 10000 -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks clk_ring]
set_max_delay 10000 -from [get_clocks clk_ring] -through [get_ports scan_en] -to [get_clocks clk]

# the ring shadow and its update toggle cross into the core within one functional core period, as in functional mode
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk]

# the core samples the shadow only after the toggle has passed two synchronizer stages, so hold is not checked
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk]

# the configuration request and the sticky flags cross into the ring synchronizers within one functional core period
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_ring]

# these are levels held for many ring cycles, so hold is not checked
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_ring]

# resets
# rst_n and rst_ring_n are asserted asynchronously and held inactive while
# scan runs, so each is bounded to one shift period and has no hold or
# removal check; scan_mode routes rst_n straight to the registers
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_n rst_ring_n}]
