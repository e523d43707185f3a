name,figure,value
rast,bench_fetch_latency_cycles,3
rast,bench_fragments_per_cycle,0.9901
rast,bench_setup_cycles,37
rast,bench_workload_end_ns,94008.8
rast,bench_workload_start_ns,813.8
rast,cell_area_um2,1.46672e+06
rast,core_area_um2,3.75091e+06
rast,die_area_um2,3.81061e+06
rast,excepted_endpoints,34424
rast,exceptions,15
rast,hold_slack_ns,0.061343
rast,max_delays_ns,47.5
rast,period_ns,7.5
rast,power_mw,44.4626
rast,setup_slack_ns,0.372086
rast,synth_cells,91722
rast,timed_endpoints,60501
rast,wire_length_um,5.97258e+06
rast-compact,bench_fetch_latency_cycles,3
rast-compact,bench_fragments_per_cycle,0.9901
rast-compact,bench_setup_cycles,37
rast-compact,bench_workload_end_ns,94008.8
rast-compact,bench_workload_start_ns,813.8
rast-compact,cell_area_um2,1.44687e+06
rast-compact,core_area_um2,3.17948e+06
rast-compact,die_area_um2,3.23449e+06
rast-compact,excepted_endpoints,34424
rast-compact,exceptions,15
rast-compact,hold_slack_ns,0.092368
rast-compact,max_delays_ns,47.5
rast-compact,period_ns,7.5
rast-compact,power_mw,43.8976
rast-compact,setup_slack_ns,0.158701
rast-compact,synth_cells,91722
rast-compact,timed_endpoints,60501
rast-compact,wire_length_um,5.29007e+06
