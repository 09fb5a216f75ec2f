name,figure,value
linlithgow_bf,bench_frame_cycles,512
linlithgow_bf,bench_idle_end_ns,65543.7
linlithgow_bf,bench_idle_start_ns,48634.1
linlithgow_bf,bench_latency_cycles,22
linlithgow_bf,bench_load_end_ns,43767
linlithgow_bf,bench_load_start_ns,5572.28
linlithgow_bf,cell_area_um2,906799
linlithgow_bf,core_area_um2,3.8265e+06
linlithgow_bf,die_area_um2,3.9128e+06
linlithgow_bf,excepted_endpoints,222
linlithgow_bf,exceptions,15
linlithgow_bf,hold_slack_ns,0.105903
linlithgow_bf,max_delays_ns,8
linlithgow_bf,period_ns,8.333
linlithgow_bf,power_mw,122.024
linlithgow_bf,setup_slack_ns,0.879537
linlithgow_bf,synth_cells,39410
linlithgow_bf,timed_endpoints,33897
linlithgow_bf,wire_length_um,3.25063e+06
linlithgow_bf_eco,bench_frame_cycles,512
linlithgow_bf_eco,bench_idle_end_ns,65543.7
linlithgow_bf_eco,bench_idle_start_ns,48634.1
linlithgow_bf_eco,bench_latency_cycles,22
linlithgow_bf_eco,bench_load_end_ns,43767
linlithgow_bf_eco,bench_load_start_ns,5572.28
linlithgow_bf_eco,cell_area_um2,907601
linlithgow_bf_eco,core_area_um2,3.8265e+06
linlithgow_bf_eco,die_area_um2,3.9128e+06
linlithgow_bf_eco,excepted_endpoints,222
linlithgow_bf_eco,exceptions,15
linlithgow_bf_eco,hold_slack_ns,0.085907
linlithgow_bf_eco,max_delays_ns,8
linlithgow_bf_eco,period_ns,8.333
linlithgow_bf_eco,power_mw,122.079
linlithgow_bf_eco,setup_slack_ns,0.879538
linlithgow_bf_eco,synth_cells,39410
linlithgow_bf_eco,timed_endpoints,33897
linlithgow_bf_eco,wire_length_um,3.24709e+06
