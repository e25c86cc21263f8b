# kps_top parasitics of a routed stage (STAGE, route by default) for the
# timing ECO and its threshold swaps

source [file dirname [info script]]/../common/setup.tcl
source $flow_dir/kps_top/setup.tcl
set_thread_count 8

read_views slow
set stage route
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
load_stage $stage
set spef_file $build_dir/$stage.spef
source $flow_dir/kps_top/extract.tcl
