name,figure,value
guillemot_dfu,bench_cycles,21726
guillemot_dfu,bench_cycles_per_beat,1
guillemot_dfu,bench_latency_cycles,18
guillemot_dfu,cell_area_um2,8910.89
guillemot_dfu,core_area_um2,17568.8
guillemot_dfu,die_area_um2,18767.4
guillemot_dfu,excepted_endpoints,4552
guillemot_dfu,exceptions,17
guillemot_dfu,hold_slack_ns,-0.060978
guillemot_dfu,max_delays_ns,16.889
guillemot_dfu,period_ns,0.889
guillemot_dfu,power_mw,45.2052
guillemot_dfu,setup_slack_ns,0.004699
guillemot_dfu,synth_cells,44760
guillemot_dfu,timed_endpoints,76051
guillemot_dfu,wire_length_um,278862
