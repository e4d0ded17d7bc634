name,figure,value
prx_part,bench_decision_latency,27
prx_part,bench_pass_cycles,39
prx_part,bench_traffic_end_ns,155798
prx_part,bench_traffic_start_ns,10631
prx_part,bench_workload_cycles,19158
prx_part,cell_area_um2,443300
prx_part,core_area_um2,1.63017e+06
prx_part,die_area_um2,1.67026e+06
prx_part,excepted_endpoints,0
prx_part,exceptions,2
prx_part,hold_slack_ns,0.07822
prx_part,period_ns,8.47
prx_part,power_mw,10.812
prx_part,setup_slack_ns,0.062565
prx_part,synth_cells,21976
prx_part,timed_endpoints,19035
prx_part,wire_length_um,1.71148e+06
prx_top,bench_decision_latency,27
prx_top,bench_pass_cycles,39
prx_top,bench_traffic_end_ns,155798
prx_top,bench_traffic_start_ns,10631
prx_top,bench_workload_cycles,19158
prx_top,cell_area_um2,411230
prx_top,core_area_um2,7.9112e+06
prx_top,die_area_um2,7.99824e+06
prx_top,excepted_endpoints,2502
prx_top,exceptions,6
prx_top,hold_slack_ns,0.07137
prx_top,max_delays_ns,8.47
prx_top,period_ns,8.47
prx_top,power_mw,57.6474
prx_top,setup_slack_ns,0.124579
prx_top,synth_cells,12963
prx_top,timed_endpoints,25272
prx_top,wire_length_um,1.80918e+06
