name,figure,value
ste,bench_cycles,17865
ste,bench_records_per_cycle,1
ste,bench_traffic_end_ns,104029
ste,bench_traffic_start_ns,8005
ste,cell_area_um2,1.86297e+06
ste,core_area_um2,4.72182e+06
ste,die_area_um2,4.7422e+06
ste,excepted_endpoints,866
ste,exceptions,15
ste,hold_slack_ns,0.089817
ste,max_delays_ns,14
ste,period_ns,8
ste,power_mw,126.797
ste,setup_slack_ns,0.890042
ste,synth_cells,43405
ste,timed_endpoints,97838
ste,wire_length_um,6.59344e+06
