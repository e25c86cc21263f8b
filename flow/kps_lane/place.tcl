# kps_lane design and timing repair, detailed placement

source [file dirname [info script]]/../common/setup.tcl
source $flow_dir/kps_lane/setup.tcl
source $platform_dir/liberty_suppressions.tcl

read_views slow
load_stage global_place
read_constraints
set_parasitic_estimates
dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap

# No mirroring pass after legalizing: on the same database, optimize_mirroring
# flipped a different handful of cells from one run to the next, and every
# later stage followed. It gained 1.2% of wire.
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage place

save_stage place
