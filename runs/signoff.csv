name,figure,value
pdvc,bench_cpe_loop_cycles,11
pdvc,bench_latency_cycles,288
pdvc,bench_lms_loop_cycles,5
pdvc,bench_throughput_mbd,84.005
pdvc,cell_area_um2,738512
pdvc,core_area_um2,5.01047e+06
pdvc,die_area_um2,5.11098e+06
pdvc,die_aspect,1.4984
pdvc,excepted_endpoints,24286
pdvc,exceptions,22
pdvc,hold_slack_ns,0.107484
pdvc,max_delays_ns,31.904
pdvc,period_ns,11.904
pdvc,power_mw,148.679
pdvc,setup_slack_ns,0.916187
pdvc,synth_cells,58524
pdvc,timed_endpoints,46892
pdvc,wire_length_um,3.67682e+06
pdvc-eco,bench_cpe_loop_cycles,11
pdvc-eco,bench_latency_cycles,288
pdvc-eco,bench_lms_loop_cycles,5
pdvc-eco,bench_rejoin_errors,15
pdvc-eco,bench_rejoin_ser_percent,0.129
pdvc-eco,bench_rejoin_steady_errors,10
pdvc-eco,bench_rejoin_weight_min_ratio,0.7514
pdvc-eco,bench_throughput_mbd,84.005
pdvc-eco,cell_area_um2,770878
pdvc-eco,core_area_um2,5.01047e+06
pdvc-eco,die_area_um2,5.11098e+06
pdvc-eco,die_aspect,1.4984
pdvc-eco,excepted_endpoints,24482
pdvc-eco,exceptions,22
pdvc-eco,hold_slack_ns,0.107118
pdvc-eco,max_delays_ns,31.904
pdvc-eco,period_ns,11.904
pdvc-eco,power_mw,152.389
pdvc-eco,setup_slack_ns,0.013181
pdvc-eco,synth_cells,61466
pdvc-eco,timed_endpoints,47480
pdvc-eco,wire_length_um,3.90269e+06
