name,figure,value
ste,bench_cycles,17865
ste,bench_records_per_cycle,1
ste,bench_traffic_end_ns,104029
ste,bench_traffic_start_ns,8005
ste,cell_area_um2,1.74828e+06
ste,core_area_um2,4.7422e+06
ste,die_area_um2,4.7422e+06
ste,excepted_endpoints,840
ste,exceptions,14
ste,hold_slack_ns,0.07037
ste,max_delays_ns,14
ste,period_ns,8
ste,power_mw,124.535
ste,setup_slack_ns,0.257753
ste,synth_cells,42884
ste,timed_endpoints,99439
ste,wire_length_um,6.49437e+06
