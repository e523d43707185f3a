name,figure,value
rast,bench_fetch_latency_cycles,3
rast,bench_fragments_per_cycle,0.9901
rast,bench_setup_cycles,37
rast,bench_workload_end_ns,94008.8
rast,bench_workload_start_ns,813.8
rast,cell_area_um2,1.47258e+06
rast,core_area_um2,3.75091e+06
rast,die_area_um2,3.81061e+06
rast,excepted_endpoints,34516
rast,exceptions,15
rast,hold_slack_ns,0.096007
rast,max_delays_ns,47.5
rast,period_ns,7.5
rast,power_mw,45.074
rast,setup_slack_ns,0.199737
rast,synth_cells,92019
rast,timed_endpoints,60668
rast,wire_length_um,5.89005e+06
rast-compact,bench_fetch_latency_cycles,3
rast-compact,bench_fragments_per_cycle,0.9901
rast-compact,bench_setup_cycles,37
rast-compact,bench_workload_end_ns,94008.8
rast-compact,bench_workload_start_ns,813.8
rast-compact,cell_area_um2,1.46153e+06
rast-compact,core_area_um2,3.17948e+06
rast-compact,die_area_um2,3.23449e+06
rast-compact,excepted_endpoints,34516
rast-compact,exceptions,15
rast-compact,hold_slack_ns,0.06562
rast-compact,max_delays_ns,47.5
rast-compact,period_ns,7.5
rast-compact,power_mw,44.7261
rast-compact,setup_slack_ns,0.166041
rast-compact,synth_cells,92019
rast-compact,timed_endpoints,60668
rast-compact,wire_length_um,5.44347e+06
