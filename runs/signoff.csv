name,figure,value
rast,bench_fetch_latency_cycles,3
rast,bench_fragments_per_cycle,0.9693
rast,bench_setup_cycles,37
rast,bench_workload_end_ns,108932
rast,bench_workload_start_ns,914.8
rast,cell_area_um2,1.37475e+06
rast,core_area_um2,3.75091e+06
rast,die_area_um2,3.81061e+06
rast,excepted_endpoints,17550
rast,exceptions,16
rast,hold_slack_ns,0.012929
rast,max_delays_ns,48.51
rast,period_ns,8.51
rast,power_mw,42.8692
rast,setup_slack_ns,0.403619
rast,synth_cells,84724
rast,timed_endpoints,52844
rast,wire_length_um,5.33091e+06
