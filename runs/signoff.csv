name,figure,value
uoc,bench_activity_from_ns,2497
uoc,bench_activity_to_ns,4261
uoc,bench_cycles,3707
uoc,bench_hit_latency_max,6
uoc,bench_hit_uops_per_kcycle,6000
uoc,bench_redirect_latency_max,4
uoc,cell_area_um2,8729.63
uoc,core_area_um2,40490.6
uoc,die_area_um2,42296.2
uoc,excepted_endpoints,31716
uoc,exceptions,19
uoc,hold_slack_ns,0.003511
uoc,max_delays_ns,11.176
uoc,period_ns,1.176
uoc,power_mw,54.9472
uoc,setup_slack_ns,0.002191
uoc,synth_cells,47300
uoc,timed_endpoints,56811
uoc,wire_length_um,810836
uoc_eco,bench_activity_from_ns,2497
uoc_eco,bench_activity_to_ns,4261
uoc_eco,bench_cycles,3707
uoc_eco,bench_hit_latency_max,6
uoc_eco,bench_hit_uops_per_kcycle,6000
uoc_eco,bench_redirect_latency_max,4
uoc_eco,cell_area_um2,8853.08
uoc_eco,core_area_um2,40490.6
uoc_eco,die_area_um2,42296.2
uoc_eco,excepted_endpoints,31716
uoc_eco,exceptions,19
uoc_eco,hold_slack_ns,0.003249
uoc_eco,max_delays_ns,11.176
uoc_eco,period_ns,1.176
uoc_eco,power_mw,56.0947
uoc_eco,setup_slack_ns,0.009045
uoc_eco,synth_cells,47300
uoc_eco,timed_endpoints,56811
uoc_eco,wire_length_um,908200
