name,figure,value
thrush_sdd,bench_fetch_gap_cycles,0
thrush_sdd,bench_fetch_latency_cycles,7
thrush_sdd,bench_mbist_cycles,20493
thrush_sdd,bench_mbist_end_ns,224817
thrush_sdd,bench_mbist_port_a_end_ns,122417
thrush_sdd,bench_mbist_start_ns,20287
thrush_sdd,bench_row_overhead_cycles,3
thrush_sdd,bench_workload_end_ns,2.83722e+06
thrush_sdd,bench_workload_start_ns,510965
thrush_sdd,cell_area_um2,1.02379e+06
thrush_sdd,core_area_um2,8.10046e+06
thrush_sdd,die_area_um2,1.27599e+07
thrush_sdd,excepted_endpoints,8142
thrush_sdd,exceptions,22
thrush_sdd,hold_slack_ns,0.058715
thrush_sdd,max_delays_ns,10
thrush_sdd,period_ns,10
thrush_sdd,power_mw,101.503
thrush_sdd,setup_slack_ns,0
thrush_sdd,synth_cells,50194
thrush_sdd,timed_endpoints,88145
thrush_sdd,wire_length_um,4.6868e+06
