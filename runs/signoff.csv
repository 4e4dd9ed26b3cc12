name,figure,value
osimo_ipf,bench_cycles,2874
osimo_ipf,bench_first_prefetch_cycles,8
osimo_ipf,bench_mbist_macros_passed,12
osimo_ipf,bench_misses_per_cycle,2
osimo_ipf,bench_prefetches_per_cycle,2
osimo_ipf,bench_register_response_ns,17.5
osimo_ipf,bench_workload_drops_duplicate,226
osimo_ipf,bench_workload_drops_filter,82
osimo_ipf,bench_workload_drops_insert,0
osimo_ipf,bench_workload_drops_log,0
osimo_ipf,bench_workload_drops_lookup,349
osimo_ipf,bench_workload_drops_start,88
osimo_ipf,bench_workload_freed,0
osimo_ipf,bench_workload_misses_per_cycle,1.878
osimo_ipf,bench_workload_prefetches_per_cycle,1.549
osimo_ipf,bench_workload_start_fails,0
osimo_ipf,bench_workload_starts,157
osimo_ipf,bench_workload_trailer_coverage_pct,51
osimo_ipf,bench_workload_uses,2125
osimo_ipf,bench_workload_uses_lost,0
osimo_ipf,cell_area_um2,8384.68
osimo_ipf,core_area_um2,30051.1
osimo_ipf,die_area_um2,30851.3
osimo_ipf,excepted_endpoints,23358
osimo_ipf,exceptions,13
osimo_ipf,hold_slack_ns,0.002568
osimo_ipf,max_delays_ns,1.176
osimo_ipf,period_ns,1.176
osimo_ipf,power_mw,67.2846
osimo_ipf,setup_slack_ns,0.019853
osimo_ipf,synth_cells,61094
osimo_ipf,timed_endpoints,41707
osimo_ipf,wire_length_um,436490
