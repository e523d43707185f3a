name,figure,value
rast,bench_fetch_latency_cycles,3
rast,bench_fragments_per_cycle,0.9687
rast,bench_setup_cycles,37
rast,bench_workload_end_ns,96071.2
rast,bench_workload_start_ns,813.8
rast,cell_area_um2,1.38659e+06
rast,core_area_um2,3.75091e+06
rast,die_area_um2,3.81061e+06
rast,excepted_endpoints,33732
rast,exceptions,15
rast,hold_slack_ns,0.085261
rast,max_delays_ns,47.5
rast,period_ns,7.5
rast,power_mw,43.1529
rast,setup_slack_ns,0.294903
rast,synth_cells,85871
rast,timed_endpoints,59294
rast,wire_length_um,5.44514e+06
rast-compact,bench_fetch_latency_cycles,3
rast-compact,bench_fragments_per_cycle,0.9687
rast-compact,bench_setup_cycles,37
rast-compact,bench_workload_end_ns,96071.2
rast-compact,bench_workload_start_ns,813.8
rast-compact,cell_area_um2,1.385e+06
rast-compact,core_area_um2,3.17948e+06
rast-compact,die_area_um2,3.23449e+06
rast-compact,excepted_endpoints,33732
rast-compact,exceptions,15
rast-compact,hold_slack_ns,0.071172
rast-compact,max_delays_ns,47.5
rast-compact,period_ns,7.5
rast-compact,power_mw,42.5749
rast-compact,setup_slack_ns,0.162943
rast-compact,synth_cells,85871
rast-compact,timed_endpoints,59294
rast-compact,wire_length_um,5.13246e+06
