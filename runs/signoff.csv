name,figure,value
rast,bench_fetch_latency_cycles,3
rast,bench_fragments_per_cycle,0.9693
rast,bench_setup_cycles,38
rast,bench_workload_end_ns,108941
rast,bench_workload_start_ns,923.3
rast,cell_area_um2,1.29789e+06
rast,core_area_um2,3.75091e+06
rast,die_area_um2,3.81061e+06
rast,excepted_endpoints,16242
rast,exceptions,16
rast,hold_slack_ns,0.071174
rast,max_delays_ns,48.51
rast,period_ns,8.51
rast,power_mw,40.3547
rast,setup_slack_ns,0.430204
rast,synth_cells,80962
rast,timed_endpoints,48902
rast,wire_length_um,5.15643e+06
