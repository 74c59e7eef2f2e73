name,figure,value
dcr,bench_cycles,608786
dcr,bench_result_interval_cycles,33280
dcr,bench_result_latency_cycles,9545
dcr,bench_switch_over_ns,63.131
dcr,bench_workload_end_ns,2.71388e+06
dcr,bench_workload_start_ns,4358
dcr,cell_area_um2,933869
dcr,core_area_um2,6.8195e+06
dcr,die_area_um2,6.93269e+06
dcr,excepted_endpoints,10524
dcr,exceptions,35
dcr,hold_slack_ns,-1.87129
dcr,max_delays_ns,32.111
dcr,period_ns,11.111
dcr,power_mw,132.856
dcr,setup_slack_ns,-2.93418
dcr,synth_cells,83992
dcr,timed_endpoints,72816
dcr,wire_length_um,4.67501e+06
