name,figure,value
uoc,bench_activity_from_ns,2497
uoc,bench_activity_to_ns,4261
uoc,bench_cycles,3699
uoc,bench_hit_latency_max,6
uoc,bench_hit_uops_per_kcycle,6000
uoc,bench_redirect_latency_max,4
uoc,cell_area_um2,8785.81
uoc,core_area_um2,40490.6
uoc,die_area_um2,42296.2
uoc,excepted_endpoints,64
uoc,exceptions,16
uoc,hold_slack_ns,-0.060288
uoc,max_delays_ns,11.176
uoc,period_ns,1.176
uoc,power_mw,55.6358
uoc,setup_slack_ns,-0.032866
uoc,synth_cells,46691
uoc,timed_endpoints,46281
uoc,wire_length_um,803256
