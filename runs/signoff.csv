name,figure,value
fdb,bench_latency_cycles,7
fdb,bench_learn_interval_cycles,2.28
fdb,bench_learn_interval_full_cycles,3.76
fdb,bench_lookups_per_cycle,2
fdb,cell_area_um2,566916
fdb,core_area_um2,5.06025e+06
fdb,die_area_um2,5.08508e+06
fdb,excepted_endpoints,942
fdb,exceptions,15
fdb,hold_slack_ns,0.050734
fdb,max_delays_ns,52.8
fdb,period_ns,12.8
fdb,power_mw,123.141
fdb,setup_slack_ns,0.4539
fdb,synth_cells,36277
fdb,timed_endpoints,45096
fdb,wire_length_um,4.88714e+06
fdb_eco,bench_latency_cycles,7
fdb_eco,bench_learn_interval_cycles,2.28
fdb_eco,bench_learn_interval_full_cycles,3.76
fdb_eco,bench_lookups_per_cycle,2
fdb_eco,cell_area_um2,577692
fdb_eco,core_area_um2,5.06025e+06
fdb_eco,die_area_um2,5.08508e+06
fdb_eco,excepted_endpoints,942
fdb_eco,exceptions,15
fdb_eco,hold_slack_ns,0.051056
fdb_eco,max_delays_ns,52.8
fdb_eco,period_ns,12.8
fdb_eco,power_mw,123.319
fdb_eco,setup_slack_ns,0.420509
fdb_eco,synth_cells,37168
fdb_eco,timed_endpoints,45096
fdb_eco,wire_length_um,4.94666e+06
fdb_fix,bench_latency_cycles,7
fdb_fix,bench_learn_interval_cycles,2.28
fdb_fix,bench_learn_interval_full_cycles,3.76
fdb_fix,bench_lookups_per_cycle,2
fdb_fix,cell_area_um2,577655
fdb_fix,core_area_um2,5.06025e+06
fdb_fix,die_area_um2,5.08508e+06
fdb_fix,excepted_endpoints,942
fdb_fix,exceptions,15
fdb_fix,hold_slack_ns,0.051056
fdb_fix,max_delays_ns,52.8
fdb_fix,period_ns,12.8
fdb_fix,power_mw,123.421
fdb_fix,setup_slack_ns,0.420509
fdb_fix,synth_cells,37168
fdb_fix,timed_endpoints,45096
fdb_fix,wire_length_um,4.97411e+06
