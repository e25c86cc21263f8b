# kps_top detailed route

source [file dirname [info script]]/../common/setup.tcl
source $flow_dir/kps_top/setup.tcl
source $platform_dir/liberty_suppressions.tcl
set_thread_count 14

read_views slow
load_stage groute
if {![grt::have_routes]} {
  error "droute: the database holds no global route"
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
# The first run spent its last 52 iterations, over an hour, on 16 markers
# that no iteration moved, so the router stops after 24.
detailed_route -output_drc $build_dir/route_drc.rpt -output_maze $build_dir/route_maze.log \
  -droute_end_iter 24 -verbose 1
check_antennas
save_stage route
