name,figure,value
linlithgow_bf,bench_frame_cycles,512
linlithgow_bf,bench_idle_end_ns,65543.7
linlithgow_bf,bench_idle_start_ns,48634.1
linlithgow_bf,bench_latency_cycles,22
linlithgow_bf,bench_load_end_ns,43767
linlithgow_bf,bench_load_start_ns,5572.28
linlithgow_bf,cell_area_um2,846739
linlithgow_bf,core_area_um2,3.79955e+06
linlithgow_bf,die_area_um2,3.88552e+06
linlithgow_bf,excepted_endpoints,222
linlithgow_bf,exceptions,15
linlithgow_bf,hold_slack_ns,0.105665
linlithgow_bf,max_delays_ns,8
linlithgow_bf,period_ns,8.333
linlithgow_bf,power_mw,129.571
linlithgow_bf,setup_slack_ns,0.790784
linlithgow_bf,synth_cells,36026
linlithgow_bf,timed_endpoints,30868
linlithgow_bf,wire_length_um,2.90963e+06
