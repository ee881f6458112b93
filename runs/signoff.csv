name,figure,value
fdb,bench_latency_cycles,7
fdb,bench_learn_interval_cycles,2.28
fdb,bench_learn_interval_full_cycles,3.76
fdb,bench_lookups_per_cycle,2
fdb,cell_area_um2,565597
fdb,core_area_um2,5.06025e+06
fdb,die_area_um2,5.08508e+06
fdb,excepted_endpoints,942
fdb,exceptions,15
fdb,hold_slack_ns,0.072051
fdb,max_delays_ns,52.8
fdb,period_ns,12.8
fdb,power_mw,122.751
fdb,setup_slack_ns,0.373668
fdb,synth_cells,36277
fdb,timed_endpoints,45082
fdb,wire_length_um,4.84138e+06
fdb_eco,bench_latency_cycles,7
fdb_eco,bench_learn_interval_cycles,2.28
fdb_eco,bench_learn_interval_full_cycles,3.76
fdb_eco,bench_lookups_per_cycle,2
fdb_eco,cell_area_um2,565597
fdb_eco,core_area_um2,5.06025e+06
fdb_eco,die_area_um2,5.08508e+06
fdb_eco,excepted_endpoints,942
fdb_eco,exceptions,15
fdb_eco,hold_slack_ns,0.072049
fdb_eco,max_delays_ns,52.8
fdb_eco,period_ns,12.8
fdb_eco,power_mw,122.662
fdb_eco,setup_slack_ns,0.372546
fdb_eco,synth_cells,36277
fdb_eco,timed_endpoints,45082
fdb_eco,wire_length_um,4.81543e+06
