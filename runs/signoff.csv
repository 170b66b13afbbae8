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
