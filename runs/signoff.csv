name,figure,value
kps_lane,bench_cycles,53725
kps_lane,bench_ingress_gbps,24
kps_lane,bench_lanes,6
kps_lane,cell_area_um2,5000.49
kps_lane,core_area_um2,12242.5
kps_lane,die_area_um2,12362
kps_lane,excepted_endpoints,0
kps_lane,exceptions,1
kps_lane,hold_slack_ns,0.003387
kps_lane,period_ns,1
kps_lane,power_mw,52.0463
kps_lane,setup_slack_ns,0.028917
kps_lane,synth_cells,29508
kps_lane,timed_endpoints,25322
kps_lane,wire_length_um,191160
kps_top,bench_cycles,53725
kps_top,bench_ingress_gbps,24
kps_top,bench_lanes,6
kps_top,cell_area_um2,8534.53
kps_top,core_area_um2,104148
kps_top,die_area_um2,104584
kps_top,excepted_endpoints,368
kps_top,exceptions,3
kps_top,hold_slack_ns,0.006274
kps_top,ingress_gbps_per_lane,4
kps_top,period_ns,1
kps_top,power_mw,331.641
kps_top,setup_slack_ns,0.019414
kps_top,synth_cells,33076
kps_top,timed_endpoints,58682
kps_top,wire_length_um,558533
