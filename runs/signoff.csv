name,figure,value
fdp,bench_crop_cycles,1327.53
fdp,bench_lanes,24
fdp,bench_window_cycles,78.14
fdp,cell_area_um2,14696.7
fdp,core_area_um2,39452.8
fdp,crop_rate,0.972312
fdp,die_area_um2,41224.5
fdp,excepted_endpoints,0
fdp,exceptions,4
fdp,hold_slack_ns,0.006779
fdp,period_ns,0.943
fdp,power_mw,73.6673
fdp,setup_slack_ns,0.023629
fdp,synth_cells,97482
fdp,timed_endpoints,60826
fdp,window_rate,0.915703
fdp,wire_length_um,497078
