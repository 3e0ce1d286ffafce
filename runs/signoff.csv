name,figure,value
ste,bench_cycles,17865
ste,bench_records_per_cycle,1
ste,bench_traffic_end_ns,104029
ste,bench_traffic_start_ns,8005
ste,cell_area_um2,1.81691e+06
ste,core_area_um2,4.72182e+06
ste,die_area_um2,4.7422e+06
ste,excepted_endpoints,864
ste,exceptions,15
ste,hold_slack_ns,0.056048
ste,max_delays_ns,14
ste,period_ns,8
ste,power_mw,126.923
ste,setup_slack_ns,0.893478
ste,synth_cells,43448
ste,timed_endpoints,98083
ste,wire_length_um,6.38112e+06
