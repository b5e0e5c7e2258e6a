name,figure,value
fdp,bench_crop_cycles,1145.68
fdp,bench_lanes,24
fdp,bench_window_cycles,70.27
fdp,cell_area_um2,14665.4
fdp,core_area_um2,39452.8
fdp,crop_rate,0.839121
fdp,die_area_um2,41224.5
fdp,excepted_endpoints,0
fdp,exceptions,4
fdp,hold_slack_ns,0.007403
fdp,period_ns,0.943
fdp,power_mw,53.9562
fdp,setup_slack_ns,0.031998
fdp,synth_cells,98983
fdp,timed_endpoints,60746
fdp,window_rate,0.823477
fdp,wire_length_um,503543
fdp_meco,bench_crop_cycles,1327.53
fdp_meco,bench_lanes,24
fdp_meco,bench_window_cycles,78.14
fdp_meco,cell_area_um2,14547.2
fdp_meco,core_area_um2,39452.8
fdp_meco,crop_rate,0.972312
fdp_meco,die_area_um2,41224.5
fdp_meco,excepted_endpoints,0
fdp_meco,exceptions,4
fdp_meco,hold_slack_ns,0.005184
fdp_meco,period_ns,0.943
fdp_meco,power_mw,51.1086
fdp_meco,setup_slack_ns,0.028852
fdp_meco,synth_cells,96916
fdp_meco,timed_endpoints,60774
fdp_meco,window_rate,0.915703
fdp_meco,wire_length_um,501226
fdp_vt,bench_crop_cycles,1145.68
fdp_vt,bench_lanes,24
fdp_vt,bench_window_cycles,70.27
fdp_vt,cell_area_um2,14665.4
fdp_vt,core_area_um2,39452.8
fdp_vt,crop_rate,0.839121
fdp_vt,die_area_um2,41224.5
fdp_vt,excepted_endpoints,0
fdp_vt,exceptions,4
fdp_vt,hold_slack_ns,0.008668
fdp_vt,period_ns,0.943
fdp_vt,power_mw,52.7905
fdp_vt,setup_slack_ns,0.031999
fdp_vt,synth_cells,98983
fdp_vt,timed_endpoints,60746
fdp_vt,window_rate,0.823477
fdp_vt,wire_length_um,503543
