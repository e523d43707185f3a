name,figure,value
rast,bench_fetch_latency_cycles,3
rast,bench_fragments_per_cycle,0.9693
rast,bench_setup_cycles,37
rast,bench_workload_end_ns,96026.2
rast,bench_workload_start_ns,828.8
rast,cell_area_um2,1.40093e+06
rast,core_area_um2,3.75091e+06
rast,die_area_um2,3.81061e+06
rast,excepted_endpoints,17550
rast,exceptions,16
rast,hold_slack_ns,0.096309
rast,max_delays_ns,47.5
rast,period_ns,7.5
rast,power_mw,48.9762
rast,setup_slack_ns,0.246065
rast,synth_cells,86574
rast,timed_endpoints,52844
rast,wire_length_um,5.43966e+06
