# clocks
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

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

# prediction windows and redirects
set window_in [get_ports {pw_valid pw_addr* pw_start* pw_end* pw_taken pw_target* pw_flush}]
set_input_delay {*}$core -max 590 $window_in
set_input_delay {*}$core -min 0 $window_in
set_output_delay {*}$core -max 590 [get_ports pw_ready]
set_output_delay {*}$core -min 0 [get_ports pw_ready]
set_output_delay {*}$core -max 620 [get_ports redir_*]
set_output_delay {*}$core -min 0 [get_ports redir_*]

# fills
set_input_delay {*}$core -max 420 [get_ports fill_*]
set_input_delay {*}$core -min 0 [get_ports fill_*]

# misses
set_input_delay {*}$core -max 530 [get_ports miss_ready]
set_input_delay {*}$core -min 0 [get_ports miss_ready]
set miss_out [get_ports {miss_valid miss_addr* miss_start* miss_end* miss_taken miss_target* miss_id*}]
set_output_delay {*}$core -max 530 $miss_out
set_output_delay {*}$core -min 0 $miss_out

# micro-op queue
set_input_delay {*}$core -max 530 [get_ports uq_credit]
set_input_delay {*}$core -min 0 [get_ports uq_credit]
set queue_out [get_ports {uq_valid* uq_uop* uq_addr* uq_br_*}]
set_output_delay {*}$core -max 530 $queue_out
set_output_delay {*}$core -min 0 $queue_out

# scan, chains 0 to 15 on clk and chain 16 on clk_ring
set scan_core_in [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core -max 470 $scan_core_in
set_input_delay {*}$core -min 0 $scan_core_in
set_output_delay {*}$core -max 470 $scan_core_out
set_output_delay {*}$core -min 0 $scan_core_out
set_input_delay {*}$ring -max 470 [get_ports {scan_in[16]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$ring -max 470 [get_ports {scan_out[16]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[16]}]

# configuration ring
set_input_delay {*}$ring -max 4000 [get_ports {ring_data_in ring_shift ring_update}]
set_input_delay {*}$ring -min 0 [get_ports {ring_data_in ring_shift ring_update}]
set_output_delay {*}$ring -max 4000 [get_ports ring_data_out]
set_output_delay {*}$ring -min 0 [get_ports ring_data_out]

# rst_n is asserted asynchronously and reaches only its reset synchronizer, bounded here to one core period
set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_n]

# the release of rst_n is synchronized, so the pin has no hold check
set_false_path -hold -from [get_ports rst_n]

# rst_ring_n likewise, bounded to one ring period
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_ring_n]

# the release of rst_ring_n is synchronized, so the pin has no hold check
set_false_path -hold -from [get_ports rst_ring_n]

# the ring shadow and its update toggle cross into the core within one core period, so the shadow settles before the toggle is seen
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk]

# the core samples the shadow only after the toggle has passed two synchronizer stages, so hold is not checked
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk]

# the configuration request and the sticky flags cross into the ring synchronizers within one core period
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_ring]

# these are levels held for many ring cycles, so hold is not checked
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_ring]
