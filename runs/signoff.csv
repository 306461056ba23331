name,figure,value
guillemot_dfu,bench_cycles,21731
guillemot_dfu,bench_cycles_per_beat,1
guillemot_dfu,bench_latency_cycles,19
guillemot_dfu,cell_area_um2,9046.99
guillemot_dfu,core_area_um2,17568.8
guillemot_dfu,die_area_um2,18767.4
guillemot_dfu,excepted_endpoints,4640
guillemot_dfu,exceptions,17
guillemot_dfu,hold_slack_ns,0.003563
guillemot_dfu,max_delays_ns,16.889
guillemot_dfu,period_ns,0.889
guillemot_dfu,power_mw,56.9488
guillemot_dfu,setup_slack_ns,0.025832
guillemot_dfu,synth_cells,46455
guillemot_dfu,timed_endpoints,79387
guillemot_dfu,wire_length_um,276391
guillemot_dfu_1g25,bench_cycles,21733
guillemot_dfu_1g25,bench_cycles_per_beat,1
guillemot_dfu_1g25,bench_latency_cycles,19
guillemot_dfu_1g25,cell_area_um2,8950.79
guillemot_dfu_1g25,core_area_um2,17568.8
guillemot_dfu_1g25,die_area_um2,18767.4
guillemot_dfu_1g25,excepted_endpoints,4704
guillemot_dfu_1g25,exceptions,17
guillemot_dfu_1g25,hold_slack_ns,-0.003394
guillemot_dfu_1g25,max_delays_ns,16.8
guillemot_dfu_1g25,period_ns,0.8
guillemot_dfu_1g25,power_mw,60.9318
guillemot_dfu_1g25,setup_slack_ns,0.030767
guillemot_dfu_1g25,synth_cells,44501
guillemot_dfu_1g25,timed_endpoints,79567
guillemot_dfu_1g25,wire_length_um,287131
guillemot_dfu_1g25m,bench_cycles,21733
guillemot_dfu_1g25m,bench_cycles_per_beat,1
guillemot_dfu_1g25m,bench_latency_cycles,19
guillemot_dfu_1g25m,cell_area_um2,8623.27
guillemot_dfu_1g25m,core_area_um2,17568.8
guillemot_dfu_1g25m,die_area_um2,18767.4
guillemot_dfu_1g25m,excepted_endpoints,4708
guillemot_dfu_1g25m,exceptions,17
guillemot_dfu_1g25m,hold_slack_ns,0.000462
guillemot_dfu_1g25m,max_delays_ns,16.8
guillemot_dfu_1g25m,period_ns,0.8
guillemot_dfu_1g25m,power_mw,59.2514
guillemot_dfu_1g25m,setup_slack_ns,0.016627
guillemot_dfu_1g25m,synth_cells,43951
guillemot_dfu_1g25m,timed_endpoints,79571
guillemot_dfu_1g25m,wire_length_um,285694
guillemot_dfu_1g25r,bench_cycles,21733
guillemot_dfu_1g25r,bench_cycles_per_beat,1
guillemot_dfu_1g25r,bench_latency_cycles,19
guillemot_dfu_1g25r,cell_area_um2,8623.27
guillemot_dfu_1g25r,core_area_um2,17568.8
guillemot_dfu_1g25r,die_area_um2,18767.4
guillemot_dfu_1g25r,excepted_endpoints,4704
guillemot_dfu_1g25r,exceptions,17
guillemot_dfu_1g25r,hold_slack_ns,-0.000178
guillemot_dfu_1g25r,max_delays_ns,16.8
guillemot_dfu_1g25r,period_ns,0.8
guillemot_dfu_1g25r,power_mw,59.2474
guillemot_dfu_1g25r,setup_slack_ns,0.016627
guillemot_dfu_1g25r,synth_cells,44501
guillemot_dfu_1g25r,timed_endpoints,79567
guillemot_dfu_1g25r,wire_length_um,285211
guillemot_dfu_2lane,bench_cycles,43254
guillemot_dfu_2lane,bench_cycles_per_beat,2
guillemot_dfu_2lane,bench_latency_cycles,19
guillemot_dfu_2lane,cell_area_um2,5741.84
guillemot_dfu_2lane,core_area_um2,13295.6
guillemot_dfu_2lane,die_area_um2,14339.3
guillemot_dfu_2lane,excepted_endpoints,4606
guillemot_dfu_2lane,exceptions,17
guillemot_dfu_2lane,hold_slack_ns,0.003194
guillemot_dfu_2lane,max_delays_ns,16.889
guillemot_dfu_2lane,period_ns,0.889
guillemot_dfu_2lane,power_mw,39.5675
guillemot_dfu_2lane,setup_slack_ns,0.032031
guillemot_dfu_2lane,synth_cells,30586
guillemot_dfu_2lane,timed_endpoints,54607
guillemot_dfu_2lane,wire_length_um,213158
guillemot_dfu_eco,bench_cycles,21731
guillemot_dfu_eco,bench_cycles_per_beat,1
guillemot_dfu_eco,bench_latency_cycles,19
guillemot_dfu_eco,cell_area_um2,9087.5
guillemot_dfu_eco,core_area_um2,17568.8
guillemot_dfu_eco,die_area_um2,18767.4
guillemot_dfu_eco,excepted_endpoints,4704
guillemot_dfu_eco,exceptions,17
guillemot_dfu_eco,hold_slack_ns,0.00358
guillemot_dfu_eco,max_delays_ns,16.889
guillemot_dfu_eco,period_ns,0.889
guillemot_dfu_eco,power_mw,57.0761
guillemot_dfu_eco,setup_slack_ns,0.025608
guillemot_dfu_eco,synth_cells,45960
guillemot_dfu_eco,timed_endpoints,79579
guillemot_dfu_eco,wire_length_um,289091
