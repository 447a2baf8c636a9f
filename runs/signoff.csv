name,figure,value
pag,bench_latency_cycles,12
pag,bench_records_per_cycle,1.669
pag,bench_records_per_cycle_full_set,1.719
pag,bench_records_per_cycle_low_threshold,1.638
pag,bench_records_per_cycle_min_interval,1.572
pag,bench_workload_end_ns,24248
pag,bench_workload_start_ns,8831
pag,cell_area_um2,6490.02
pag,core_area_um2,102167
pag,die_area_um2,102931
pag,excepted_endpoints,8
pag,exceptions,3
pag,hold_slack_ns,0.000982
pag,period_ns,0.941
pag,power_mw,476.284
pag,setup_slack_ns,0.012108
pag,synth_cells,30169
pag,timed_endpoints,36430
pag,wire_length_um,705349
pag_bank,bench_latency_cycles,12
pag_bank,bench_records_per_cycle,1.669
pag_bank,bench_records_per_cycle_full_set,1.719
pag_bank,bench_records_per_cycle_low_threshold,1.638
pag_bank,bench_records_per_cycle_min_interval,1.572
pag_bank,bench_workload_end_ns,24248
pag_bank,bench_workload_start_ns,8831
pag_bank,cell_area_um2,2536.91
pag_bank,core_area_um2,17022.9
pag_bank,die_area_um2,17378.4
pag_bank,excepted_endpoints,0
pag_bank,exceptions,2
pag_bank,hold_slack_ns,0.002523
pag_bank,period_ns,0.941
pag_bank,power_mw,98.7819
pag_bank,setup_slack_ns,0.047003
pag_bank,synth_cells,14857
pag_bank,timed_endpoints,14942
pag_bank,wire_length_um,176238
