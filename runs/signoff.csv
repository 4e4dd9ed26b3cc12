name,figure,value
osimo_ipf,bench_cycles,2874
osimo_ipf,bench_first_prefetch_cycles,8
osimo_ipf,bench_lapped_free_cycles_max,317
osimo_ipf,bench_mbist_macros_passed,12
osimo_ipf,bench_misses_per_cycle,2
osimo_ipf,bench_prefetches_per_cycle,2
osimo_ipf,bench_register_response_ns,17.5
osimo_ipf,bench_two_leader_prefetches_per_cycle,1.998
osimo_ipf,bench_wake_resume_cycles_max,26
osimo_ipf,bench_workload_drops_duplicate,274
osimo_ipf,bench_workload_drops_filter,63
osimo_ipf,bench_workload_drops_insert,0
osimo_ipf,bench_workload_drops_log,0
osimo_ipf,bench_workload_drops_lookup,350
osimo_ipf,bench_workload_drops_start,78
osimo_ipf,bench_workload_freed,0
osimo_ipf,bench_workload_misses_per_cycle,1.878
osimo_ipf,bench_workload_prefetches_per_cycle,1.556
osimo_ipf,bench_workload_start_fails,0
osimo_ipf,bench_workload_starts,153
osimo_ipf,bench_workload_trailer_coverage_pct,50.6
osimo_ipf,bench_workload_uses,2109
osimo_ipf,bench_workload_uses_lost,0
osimo_ipf,cell_area_um2,8632.72
osimo_ipf,core_area_um2,30051.1
osimo_ipf,die_area_um2,30851.3
osimo_ipf,excepted_endpoints,26648
osimo_ipf,exceptions,13
osimo_ipf,hold_slack_ns,0.003269
osimo_ipf,max_delays_ns,1.176
osimo_ipf,period_ns,1.176
osimo_ipf,power_mw,65.7322
osimo_ipf,setup_slack_ns,0.012015
osimo_ipf,synth_cells,61615
osimo_ipf,timed_endpoints,42901
osimo_ipf,wire_length_um,474926
