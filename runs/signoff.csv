name,figure,value
pdvc,bench_cpe_loop_cycles,11
pdvc,bench_latency_cycles,288
pdvc,bench_lms_loop_cycles,5
pdvc,bench_rejoin_errors,15
pdvc,bench_rejoin_ser_percent,0.129
pdvc,bench_rejoin_steady_errors,10
pdvc,bench_rejoin_weight_min_ratio,0.7514
pdvc,bench_throughput_mbd,84.005
pdvc,cell_area_um2,758496
pdvc,cells_and_tree_power_mw,54.3225
pdvc,core_area_um2,5.01047e+06
pdvc,die_area_um2,5.11098e+06
pdvc,die_aspect,1.4984
pdvc,excepted_endpoints,26144
pdvc,exceptions,22
pdvc,hold_slack_ns,0.119612
pdvc,max_delays_ns,31.904
pdvc,period_ns,11.904
pdvc,power_mw,123.461
pdvc,setup_slack_ns,0.663757
pdvc,synth_cells,57378
pdvc,timed_endpoints,48345
pdvc,wire_length_um,4.11172e+06
pdvc22,bench_cpe_loop_cycles,11
pdvc22,bench_latency_cycles,288
pdvc22,bench_lms_loop_cycles,5
pdvc22,bench_rejoin_errors,15
pdvc22,bench_rejoin_ser_percent,0.129
pdvc22,bench_rejoin_steady_errors,10
pdvc22,bench_rejoin_weight_min_ratio,0.7514
pdvc22,bench_throughput_mbd,84.005
pdvc22,cell_area_um2,758496
pdvc22,cells_and_tree_power_mw,54.327
pdvc22,core_area_um2,5.01047e+06
pdvc22,die_area_um2,5.11098e+06
pdvc22,die_aspect,1.4984
pdvc22,excepted_endpoints,26144
pdvc22,exceptions,22
pdvc22,hold_slack_ns,0.119612
pdvc22,max_delays_ns,31.904
pdvc22,period_ns,11.904
pdvc22,power_mw,123.465
pdvc22,setup_slack_ns,0.066413
pdvc22,synth_cells,57151
pdvc22,timed_endpoints,48345
pdvc22,wire_length_um,4.11462e+06
pdvc23,bench_cpe_loop_cycles,11
pdvc23,bench_latency_cycles,288
pdvc23,bench_lms_loop_cycles,5
pdvc23,bench_rejoin_errors,15
pdvc23,bench_rejoin_ser_percent,0.129
pdvc23,bench_rejoin_steady_errors,10
pdvc23,bench_rejoin_weight_min_ratio,0.7514
pdvc23,bench_throughput_mbd,84.005
pdvc23,cell_area_um2,732046
pdvc23,cells_and_tree_power_mw,53.0148
pdvc23,core_area_um2,5.01047e+06
pdvc23,die_area_um2,5.11098e+06
pdvc23,die_aspect,1.4984
pdvc23,excepted_endpoints,26140
pdvc23,exceptions,22
pdvc23,hold_slack_ns,0.119708
pdvc23,max_delays_ns,31.904
pdvc23,period_ns,11.904
pdvc23,power_mw,122.153
pdvc23,setup_slack_ns,0.363146
pdvc23,synth_cells,57378
pdvc23,timed_endpoints,48343
pdvc23,wire_length_um,4.15583e+06
pdvc24,bench_cpe_loop_cycles,11
pdvc24,bench_latency_cycles,288
pdvc24,bench_lms_loop_cycles,5
pdvc24,bench_rejoin_errors,15
pdvc24,bench_rejoin_ser_percent,0.129
pdvc24,bench_rejoin_steady_errors,10
pdvc24,bench_rejoin_weight_min_ratio,0.7514
pdvc24,bench_throughput_mbd,84.005
pdvc24,cell_area_um2,725495
pdvc24,cells_and_tree_power_mw,53.0803
pdvc24,core_area_um2,5.01047e+06
pdvc24,die_area_um2,5.11098e+06
pdvc24,die_aspect,1.4984
pdvc24,excepted_endpoints,26194
pdvc24,exceptions,22
pdvc24,hold_slack_ns,0.128706
pdvc24,max_delays_ns,31.904
pdvc24,period_ns,11.904
pdvc24,power_mw,122.22
pdvc24,setup_slack_ns,0.475138
pdvc24,synth_cells,57394
pdvc24,timed_endpoints,48530
pdvc24,wire_length_um,4.09358e+06
