name,figure,value
alnilam_cf,bench_cycles,6694
alnilam_cf,bench_events_per_cycle,8
alnilam_cf,bench_latency_max_cycles,10
alnilam_cf,bench_latency_min_cycles,10
alnilam_cf,bench_workload_end_ns,83754.7
alnilam_cf,bench_workload_start_ns,47766.7
alnilam_cf,cell_area_um2,444067
alnilam_cf,core_area_um2,2.65304e+06
alnilam_cf,die_area_um2,2.68737e+06
alnilam_cf,excepted_endpoints,150
alnilam_cf,exceptions,9
alnilam_cf,hold_slack_ns,0.04141
alnilam_cf,max_delays_ns,6
alnilam_cf,period_ns,12
alnilam_cf,power_mw,114.472
alnilam_cf,setup_slack_ns,0.134097
alnilam_cf,synth_cells,43885
alnilam_cf,timed_endpoints,45337
alnilam_cf,wire_length_um,2.46216e+06
alnilam_cf_eco1,bench_cycles,6695
alnilam_cf_eco1,bench_events_per_cycle,8
alnilam_cf_eco1,bench_latency_max_cycles,10
alnilam_cf_eco1,bench_latency_min_cycles,10
alnilam_cf_eco1,bench_workload_end_ns,83778.7
alnilam_cf_eco1,bench_workload_start_ns,47790.7
alnilam_cf_eco1,cell_area_um2,423910
alnilam_cf_eco1,core_area_um2,2.65304e+06
alnilam_cf_eco1,die_area_um2,2.68737e+06
alnilam_cf_eco1,excepted_endpoints,156
alnilam_cf_eco1,exceptions,9
alnilam_cf_eco1,hold_slack_ns,0.060192
alnilam_cf_eco1,max_delays_ns,6
alnilam_cf_eco1,period_ns,12
alnilam_cf_eco1,power_mw,116.515
alnilam_cf_eco1,setup_slack_ns,0.006796
alnilam_cf_eco1,synth_cells,43325
alnilam_cf_eco1,timed_endpoints,45322
alnilam_cf_eco1,wire_length_um,2.59307e+06
