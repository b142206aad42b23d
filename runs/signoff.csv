name,figure,value
rga_slice,bench_cycles,39122
rga_slice,bench_frame_cycles,8192
rga_slice,bench_virus_end_ns,24576
rga_slice,bench_virus_start_ns,122
rga_slice,cell_area_um2,5751.8
rga_slice,core_area_um2,22861.4
rga_slice,die_area_um2,23519.3
rga_slice,excepted_endpoints,0
rga_slice,exceptions,2
rga_slice,hold_slack_ns,0.010917
rga_slice,period_ns,1
rga_slice,power_mw,71.7922
rga_slice,setup_slack_ns,0.028334
rga_slice,synth_cells,35661
rga_slice,timed_endpoints,27237
rga_slice,wire_length_um,255611
rga_top,bench_cycles,39122
rga_top,bench_frame_cycles,8192
rga_top,bench_virus_end_ns,24576
rga_top,bench_virus_start_ns,122
rga_top,cell_area_um2,4824.84
rga_top,core_area_um2,193024
rga_top,die_area_um2,194970
rga_top,excepted_endpoints,580
rga_top,exceptions,10
rga_top,hold_slack_ns,0.010421
rga_top,max_delays_ns,1
rga_top,period_ns,1
rga_top,power_mw,445.922
rga_top,setup_slack_ns,0.030341
rga_top,synth_cells,22351
rga_top,timed_endpoints,31562
rga_top,wire_length_um,641267
