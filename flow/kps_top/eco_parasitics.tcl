# kps_top parasitics of the routed layout for the timing ECO

source [file dirname [info script]]/../common/setup.tcl
source $flow_dir/kps_top/setup.tcl
set_thread_count 8

read_views slow
load_stage route
set spef_file $build_dir/route.spef
source $flow_dir/kps_top/extract.tcl
