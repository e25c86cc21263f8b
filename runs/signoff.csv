name,figure,value
kps_lane,bench_cycles,1469
kps_lane,bench_ingress_gbps,24.077
kps_lane,bench_lanes,6
kps_lane,cell_area_um2,4858.62
kps_lane,core_area_um2,12242.5
kps_lane,die_area_um2,12362
kps_lane,excepted_endpoints,0
kps_lane,exceptions,1
kps_lane,hold_slack_ns,0.003898
kps_lane,period_ns,1
kps_lane,power_mw,51.6221
kps_lane,setup_slack_ns,0.007026
kps_lane,synth_cells,28519
kps_lane,timed_endpoints,25038
kps_lane,wire_length_um,188939
