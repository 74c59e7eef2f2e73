name,figure,value
dcr,bench_cycles,614690
dcr,bench_result_interval_cycles,33280
dcr,bench_result_latency_cycles,9545
dcr,bench_switch_over_ns,70.283
dcr,bench_workload_end_ns,2.72208e+06
dcr,bench_workload_start_ns,4358
dcr,cell_area_um2,939179
dcr,core_area_um2,6.85558e+06
dcr,die_area_um2,6.96907e+06
dcr,excepted_endpoints,4132
dcr,exceptions,34
dcr,hold_slack_ns,-2.65519
dcr,max_delays_ns,32.111
dcr,period_ns,11.111
dcr,power_mw,136.157
dcr,setup_slack_ns,-0.209013
dcr,synth_cells,85405
dcr,timed_endpoints,75100
dcr,wire_length_um,4.68165e+06
