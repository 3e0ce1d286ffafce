name,figure,value
metal_trial,bench_cycles,17864
metal_trial,bench_records_per_cycle,1
metal_trial,bench_traffic_end_ns,104022
metal_trial,bench_traffic_start_ns,7998
metal_trial,cell_area_um2,1.80303e+06
metal_trial,core_area_um2,4.72182e+06
metal_trial,die_area_um2,4.7422e+06
metal_trial,excepted_endpoints,866
metal_trial,exceptions,15
metal_trial,hold_slack_ns,0.033379
metal_trial,max_delays_ns,14
metal_trial,period_ns,8
metal_trial,power_mw,126.124
metal_trial,setup_slack_ns,0.914665
metal_trial,synth_cells,43444
metal_trial,timed_endpoints,97840
metal_trial,wire_length_um,6.61963e+06
ste,bench_cycles,17864
ste,bench_records_per_cycle,1
ste,bench_traffic_end_ns,104022
ste,bench_traffic_start_ns,7998
ste,cell_area_um2,1.80303e+06
ste,core_area_um2,4.72182e+06
ste,die_area_um2,4.7422e+06
ste,excepted_endpoints,866
ste,exceptions,15
ste,hold_slack_ns,0.033379
ste,max_delays_ns,14
ste,period_ns,8
ste,power_mw,126.124
ste,setup_slack_ns,0.914665
ste,synth_cells,43442
ste,timed_endpoints,97838
ste,wire_length_um,6.61925e+06
