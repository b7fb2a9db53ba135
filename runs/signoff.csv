name,figure,value
acrux_das,bench_busy_end_ns,17153.7
acrux_das,bench_busy_start_ns,6347.92
acrux_das,bench_head_cycles,256
acrux_das,bench_idle_end_ns,19889.8
acrux_das,bench_idle_start_ns,17789.1
acrux_das,bench_lanes,2
acrux_das,cell_area_um2,10868.2
acrux_das,core_area_um2,39220.8
acrux_das,die_area_um2,40997.9
acrux_das,excepted_endpoints,2466
acrux_das,exceptions,18
acrux_das,hold_slack_ns,0.009431
acrux_das,lane_cycles_per_head,512
acrux_das,max_delays_ns,10.938
acrux_das,period_ns,0.938
acrux_das,power_mw,61.6037
acrux_das,setup_slack_ns,0.003529
acrux_das,synth_cells,65966
acrux_das,timed_endpoints,48667
acrux_das,wire_length_um,591312
