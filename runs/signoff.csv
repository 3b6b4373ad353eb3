name,figure,value
delta_prefetcher,bench_chain_interval_cycles,2
delta_prefetcher,bench_first_request_latency_cycles,7
delta_prefetcher,bench_workload_cycles_per_event,2
delta_prefetcher,bench_workload_drops,0
delta_prefetcher,bench_workload_events,4200
delta_prefetcher,cell_area_um2,10987.7
delta_prefetcher,core_area_um2,26901.8
delta_prefetcher,die_area_um2,28366.8
delta_prefetcher,excepted_endpoints,15255
delta_prefetcher,exceptions,13
delta_prefetcher,hold_slack_ns,0.00997
delta_prefetcher,max_delays_ns,1.052
delta_prefetcher,period_ns,1.052
delta_prefetcher,power_mw,38.0774
delta_prefetcher,setup_slack_ns,0.051334
delta_prefetcher,synth_cells,46971
delta_prefetcher,timed_endpoints,75027
delta_prefetcher,wire_length_um,511024
delta_prefetcher_eco1,bench_chain_interval_cycles,2
delta_prefetcher_eco1,bench_first_request_latency_cycles,7
delta_prefetcher_eco1,bench_workload_cycles_per_event,2
delta_prefetcher_eco1,bench_workload_drops,0
delta_prefetcher_eco1,bench_workload_events,4200
delta_prefetcher_eco1,cell_area_um2,10733.6
delta_prefetcher_eco1,core_area_um2,26901.8
delta_prefetcher_eco1,die_area_um2,28366.8
delta_prefetcher_eco1,excepted_endpoints,15016
delta_prefetcher_eco1,exceptions,13
delta_prefetcher_eco1,hold_slack_ns,0.009151
delta_prefetcher_eco1,max_delays_ns,1.176
delta_prefetcher_eco1,period_ns,1.176
delta_prefetcher_eco1,power_mw,52.2701
delta_prefetcher_eco1,setup_slack_ns,0.075742
delta_prefetcher_eco1,synth_cells,46571
delta_prefetcher_eco1,timed_endpoints,74320
delta_prefetcher_eco1,wire_length_um,472282
delta_prefetcher_eco2,bench_chain_interval_cycles,2
delta_prefetcher_eco2,bench_first_request_latency_cycles,7
delta_prefetcher_eco2,bench_workload_cycles_per_event,2
delta_prefetcher_eco2,bench_workload_drops,0
delta_prefetcher_eco2,bench_workload_events,4200
delta_prefetcher_eco2,cell_area_um2,10994.1
delta_prefetcher_eco2,core_area_um2,26901.8
delta_prefetcher_eco2,die_area_um2,28366.8
delta_prefetcher_eco2,excepted_endpoints,15250
delta_prefetcher_eco2,exceptions,13
delta_prefetcher_eco2,hold_slack_ns,0.008401
delta_prefetcher_eco2,max_delays_ns,1.052
delta_prefetcher_eco2,period_ns,1.052
delta_prefetcher_eco2,power_mw,38.0354
delta_prefetcher_eco2,setup_slack_ns,0.036684
delta_prefetcher_eco2,synth_cells,46971
delta_prefetcher_eco2,timed_endpoints,75012
delta_prefetcher_eco2,wire_length_um,508319
