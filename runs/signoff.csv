name,figure,value
linlithgow_bf,bench_frame_cycles,512
linlithgow_bf,bench_idle_end_ns,65543.7
linlithgow_bf,bench_idle_start_ns,48634.1
linlithgow_bf,bench_latency_cycles,22
linlithgow_bf,bench_load_end_ns,43767
linlithgow_bf,bench_load_start_ns,5572.28
linlithgow_bf,cell_area_um2,896383
linlithgow_bf,core_area_um2,3.80034e+06
linlithgow_bf,die_area_um2,3.88632e+06
linlithgow_bf,excepted_endpoints,222
linlithgow_bf,exceptions,15
linlithgow_bf,hold_slack_ns,0.113886
linlithgow_bf,max_delays_ns,8
linlithgow_bf,period_ns,8.333
linlithgow_bf,power_mw,122.079
linlithgow_bf,setup_slack_ns,0.690589
linlithgow_bf,synth_cells,38685
linlithgow_bf,timed_endpoints,33704
linlithgow_bf,wire_length_um,3.23541e+06
linlithgow_bf_eco,bench_frame_cycles,512
linlithgow_bf_eco,bench_idle_end_ns,65543.7
linlithgow_bf_eco,bench_idle_start_ns,48634.1
linlithgow_bf_eco,bench_latency_cycles,22
linlithgow_bf_eco,bench_load_end_ns,43767
linlithgow_bf_eco,bench_load_start_ns,5572.28
linlithgow_bf_eco,cell_area_um2,897054
linlithgow_bf_eco,core_area_um2,3.80034e+06
linlithgow_bf_eco,die_area_um2,3.88632e+06
linlithgow_bf_eco,excepted_endpoints,222
linlithgow_bf_eco,exceptions,15
linlithgow_bf_eco,hold_slack_ns,0.093812
linlithgow_bf_eco,max_delays_ns,8
linlithgow_bf_eco,period_ns,8.333
linlithgow_bf_eco,power_mw,122.108
linlithgow_bf_eco,setup_slack_ns,0.690625
linlithgow_bf_eco,synth_cells,38685
linlithgow_bf_eco,timed_endpoints,33704
linlithgow_bf_eco,wire_length_um,3.23444e+06
