name,figure,value
dcr,bench_cycles,608786
dcr,bench_result_interval_cycles,33280
dcr,bench_result_latency_cycles,9545
dcr,bench_switch_over_ns,63.131
dcr,bench_workload_end_ns,2.71388e+06
dcr,bench_workload_start_ns,4358
dcr,cell_area_um2,958978
dcr,core_area_um2,6.8195e+06
dcr,die_area_um2,6.93269e+06
dcr,excepted_endpoints,10856
dcr,exceptions,37
dcr,hold_slack_ns,0.053987
dcr,max_delays_ns,37.111
dcr,period_ns,11.111
dcr,power_mw,133.725
dcr,setup_slack_ns,0.066318
dcr,synth_cells,84771
dcr,timed_endpoints,71472
dcr,wire_length_um,4.81133e+06
