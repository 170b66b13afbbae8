name,figure,value
chest,bench_est_bubble_cycles,0
chest,bench_rs_latency_cycles,12358
chest,cell_area_um2,12982.3
chest,core_area_um2,40422.8
chest,die_area_um2,42214.3
chest,excepted_endpoints,4779
chest,exceptions,19
chest,hold_slack_ns,0.011702
chest,max_delays_ns,18.209
chest,period_ns,0.709
chest,power_mw,121.793
chest,setup_slack_ns,0.039804
chest,synth_cells,66880
chest,timed_endpoints,64745
chest,wire_length_um,482010
chest_1410,bench_est_bubble_cycles,0
chest_1410,bench_rs_latency_cycles,12358
chest_1410,cell_area_um2,12814.3
chest_1410,core_area_um2,40422.8
chest_1410,die_area_um2,42214.3
chest_1410,excepted_endpoints,4841
chest_1410,exceptions,19
chest_1410,hold_slack_ns,0.011392
chest_1410,max_delays_ns,18.209
chest_1410,period_ns,0.709
chest_1410,power_mw,121.978
chest_1410,setup_slack_ns,0.020018
chest_1410,synth_cells,67153
chest_1410,timed_endpoints,64921
chest_1410,wire_length_um,483349
chest_1600,bench_est_bubble_cycles,0
chest_1600,bench_rs_latency_cycles,12358
chest_1600,cell_area_um2,12829.8
chest_1600,core_area_um2,40422.8
chest_1600,die_area_um2,42214.3
chest_1600,excepted_endpoints,4841
chest_1600,exceptions,19
chest_1600,hold_slack_ns,0.011917
chest_1600,max_delays_ns,18.125
chest_1600,period_ns,0.625
chest_1600,power_mw,138.218
chest_1600,setup_slack_ns,0.01496
chest_1600,synth_cells,66633
chest_1600,timed_endpoints,64921
chest_1600,wire_length_um,497069
chest_1ch,bench_est_bubble_cycles,0
chest_1ch,bench_rs_latency_cycles,12358
chest_1ch,cell_area_um2,7907.33
chest_1ch,core_area_um2,23813.2
chest_1ch,die_area_um2,25194.2
chest_1ch,excepted_endpoints,4249
chest_1ch,exceptions,19
chest_1ch,hold_slack_ns,0.011345
chest_1ch,max_delays_ns,18.209
chest_1ch,period_ns,0.709
chest_1ch,power_mw,69.8368
chest_1ch,setup_slack_ns,0.021127
chest_1ch,synth_cells,41670
chest_1ch,timed_endpoints,42315
chest_1ch,wire_length_um,288974
chest_eco,bench_est_bubble_cycles,0
chest_eco,bench_rs_latency_cycles,12358
chest_eco,cell_area_um2,13011.1
chest_eco,core_area_um2,40422.8
chest_eco,die_area_um2,42214.3
chest_eco,excepted_endpoints,4839
chest_eco,exceptions,19
chest_eco,hold_slack_ns,0.011701
chest_eco,max_delays_ns,18.209
chest_eco,period_ns,0.709
chest_eco,power_mw,121.837
chest_eco,setup_slack_ns,0.038859
chest_eco,synth_cells,66969
chest_eco,timed_endpoints,64917
chest_eco,wire_length_um,491443
