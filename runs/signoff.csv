name,figure,value
fdb,bench_latency_cycles,7
fdb,bench_learn_interval_cycles,2.28
fdb,bench_learn_interval_full_cycles,3.76
fdb,bench_lookups_per_cycle,2
fdb,cell_area_um2,554103
fdb,core_area_um2,7.4652e+06
fdb,die_area_um2,7.49519e+06
fdb,excepted_endpoints,9704
fdb,exceptions,14
fdb,hold_slack_ns,0.107501
fdb,max_delays_ns,52.8
fdb,period_ns,12.8
fdb,power_mw,119.633
fdb,setup_slack_ns,0.476708
fdb,synth_cells,36277
fdb,timed_endpoints,41212
fdb,wire_length_um,6.06987e+06
