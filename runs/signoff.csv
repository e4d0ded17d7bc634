name,figure,value
prx_part,bench_decision_latency,27
prx_part,bench_pass_cycles,39
prx_part,bench_traffic_end_ns,155859
prx_part,bench_traffic_start_ns,10691
prx_part,bench_workload_cycles,19072
prx_part,cell_area_um2,435670
prx_part,core_area_um2,1.6287e+06
prx_part,die_area_um2,1.66877e+06
prx_part,excepted_endpoints,0
prx_part,exceptions,2
prx_part,hold_slack_ns,0.08058
prx_part,period_ns,8.47
prx_part,power_mw,10.304
prx_part,setup_slack_ns,0.03666
prx_part,synth_cells,21949
prx_part,timed_endpoints,19005
prx_part,wire_length_um,1.67771e+06
prx_top,bench_decision_latency,27
prx_top,bench_pass_cycles,39
prx_top,bench_traffic_end_ns,155859
prx_top,bench_traffic_start_ns,10691
prx_top,bench_workload_cycles,19072
prx_top,cell_area_um2,399631
prx_top,core_area_um2,7.90434e+06
prx_top,die_area_um2,7.99134e+06
prx_top,excepted_endpoints,2492
prx_top,exceptions,6
prx_top,hold_slack_ns,0.068225
prx_top,max_delays_ns,8.47
prx_top,period_ns,8.47
prx_top,power_mw,54.5833
prx_top,setup_slack_ns,0.165152
prx_top,synth_cells,12891
prx_top,timed_endpoints,24905
prx_top,wire_length_um,1.79022e+06
