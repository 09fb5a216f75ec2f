name,figure,value
linlithgow_bf,bench_frame_cycles,512
linlithgow_bf,bench_idle_end_ns,65543.7
linlithgow_bf,bench_idle_start_ns,48634.1
linlithgow_bf,bench_latency_cycles,22
linlithgow_bf,bench_load_end_ns,43767
linlithgow_bf,bench_load_start_ns,5572.28
linlithgow_bf,cell_area_um2,909258
linlithgow_bf,core_area_um2,3.8265e+06
linlithgow_bf,die_area_um2,3.9128e+06
linlithgow_bf,excepted_endpoints,222
linlithgow_bf,exceptions,15
linlithgow_bf,hold_slack_ns,0.113949
linlithgow_bf,max_delays_ns,8
linlithgow_bf,period_ns,8.333
linlithgow_bf,power_mw,122.043
linlithgow_bf,setup_slack_ns,1.07146
linlithgow_bf,synth_cells,39328
linlithgow_bf,timed_endpoints,33897
linlithgow_bf,wire_length_um,3.17097e+06
linlithgow_bf_135,bench_frame_cycles,512
linlithgow_bf_135,bench_idle_end_ns,58342.7
linlithgow_bf_135,bench_idle_start_ns,43311.9
linlithgow_bf_135,bench_latency_cycles,22
linlithgow_bf_135,bench_load_end_ns,38985.6
linlithgow_bf_135,bench_load_start_ns,5034.74
linlithgow_bf_135,cell_area_um2,909258
linlithgow_bf_135,core_area_um2,3.8265e+06
linlithgow_bf_135,die_area_um2,3.9128e+06
linlithgow_bf_135,excepted_endpoints,222
linlithgow_bf_135,exceptions,15
linlithgow_bf_135,hold_slack_ns,0.113949
linlithgow_bf_135,max_delays_ns,7
linlithgow_bf_135,period_ns,7.407
linlithgow_bf_135,power_mw,137.293
linlithgow_bf_135,setup_slack_ns,0.145459
linlithgow_bf_135,synth_cells,39328
linlithgow_bf_135,timed_endpoints,33897
linlithgow_bf_135,wire_length_um,3.17097e+06
linlithgow_bf_eco,bench_frame_cycles,512
linlithgow_bf_eco,bench_idle_end_ns,65543.7
linlithgow_bf_eco,bench_idle_start_ns,48634.1
linlithgow_bf_eco,bench_latency_cycles,22
linlithgow_bf_eco,bench_load_end_ns,43767
linlithgow_bf_eco,bench_load_start_ns,5572.28
linlithgow_bf_eco,cell_area_um2,909845
linlithgow_bf_eco,core_area_um2,3.8265e+06
linlithgow_bf_eco,die_area_um2,3.9128e+06
linlithgow_bf_eco,excepted_endpoints,222
linlithgow_bf_eco,exceptions,15
linlithgow_bf_eco,hold_slack_ns,0.069344
linlithgow_bf_eco,max_delays_ns,8
linlithgow_bf_eco,period_ns,8.333
linlithgow_bf_eco,power_mw,122.063
linlithgow_bf_eco,setup_slack_ns,1.06995
linlithgow_bf_eco,synth_cells,39328
linlithgow_bf_eco,timed_endpoints,33897
linlithgow_bf_eco,wire_length_um,3.17176e+06
linlithgow_bf_wide,bench_frame_cycles,512
linlithgow_bf_wide,bench_idle_end_ns,58342.7
linlithgow_bf_wide,bench_idle_start_ns,43311.9
linlithgow_bf_wide,bench_latency_cycles,22
linlithgow_bf_wide,bench_load_end_ns,38985.6
linlithgow_bf_wide,bench_load_start_ns,5034.74
linlithgow_bf_wide,cell_area_um2,1.01643e+06
linlithgow_bf_wide,core_area_um2,4.36372e+06
linlithgow_bf_wide,die_area_um2,4.45583e+06
linlithgow_bf_wide,excepted_endpoints,222
linlithgow_bf_wide,exceptions,15
linlithgow_bf_wide,hold_slack_ns,0.06269
linlithgow_bf_wide,max_delays_ns,7
linlithgow_bf_wide,period_ns,7.407
linlithgow_bf_wide,power_mw,106.602
linlithgow_bf_wide,setup_slack_ns,0.100347
linlithgow_bf_wide,synth_cells,42402
linlithgow_bf_wide,timed_endpoints,35969
linlithgow_bf_wide,wire_length_um,4.7512e+06
