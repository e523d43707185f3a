name,figure,value
rast,bench_fetch_latency_cycles,3
rast,bench_fragments_per_cycle,0.9687
rast,bench_setup_cycles,37
rast,bench_workload_end_ns,96071.2
rast,bench_workload_start_ns,813.8
rast,cell_area_um2,1.38238e+06
rast,core_area_um2,3.75091e+06
rast,die_area_um2,3.81061e+06
rast,excepted_endpoints,16874
rast,exceptions,16
rast,hold_slack_ns,0.083804
rast,max_delays_ns,47.5
rast,period_ns,7.5
rast,power_mw,43.7043
rast,setup_slack_ns,0.22867
rast,synth_cells,85871
rast,timed_endpoints,50865
rast,wire_length_um,5.36307e+06
