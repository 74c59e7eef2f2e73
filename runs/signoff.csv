name,figure,value
dcr,bench_cycles,608786
dcr,bench_result_interval_cycles,33280
dcr,bench_result_latency_cycles,9545
dcr,bench_switch_over_ns,63.131
dcr,bench_workload_end_ns,2.71388e+06
dcr,bench_workload_start_ns,4358
dcr,cell_area_um2,956940
dcr,core_area_um2,6.82048e+06
dcr,die_area_um2,6.93368e+06
dcr,excepted_endpoints,11024
dcr,exceptions,35
dcr,hold_slack_ns,0.057379
dcr,max_delays_ns,32.111
dcr,period_ns,11.111
dcr,power_mw,132.685
dcr,setup_slack_ns,0.032221
dcr,synth_cells,84876
dcr,timed_endpoints,71563
dcr,wire_length_um,4.8124e+06
