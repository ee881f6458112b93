name,figure,value
fdb,bench_latency_cycles,7
fdb,bench_learn_interval_cycles,2.28
fdb,bench_learn_interval_full_cycles,3.76
fdb,bench_lookups_per_cycle,2
fdb,cell_area_um2,537897
fdb,core_area_um2,7.4652e+06
fdb,die_area_um2,7.49519e+06
fdb,excepted_endpoints,9684
fdb,exceptions,14
fdb,hold_slack_ns,0.098246
fdb,max_delays_ns,52.8
fdb,period_ns,12.8
fdb,power_mw,121.21
fdb,setup_slack_ns,0.43039
fdb,synth_cells,36325
fdb,timed_endpoints,41266
fdb,wire_length_um,5.99432e+06
