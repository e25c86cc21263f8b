# Lane clock latency behind a top column buffer, one corner a session
#
# The top's tree stage sets the lane pins ahead of the top's flops by the
# lane's own latency. We measure it here on the lane's final netlist and
# extracted parasitics, with the lane's clock port driven by the master of
# the top's column buffers, as in the top. The sign-off's BUFx2 port driver
# is left out, because behind it the lane's tree reads about 29 ps (SS)
# slower than it ever runs in the top.

source [file dirname [info script]]/../common/setup.tcl
source $flow_dir/kps_lane/setup.tcl
source $platform_dir/liberty_suppressions.tcl
set_thread_count 4

set tag $::env(CORNER)
set output $::env(OUTPUT)
file delete $output
read_views [dict get {SS slow FF fast} $tag]
load_stage final
read_spef $build_dir/final.spef
set ::clock_tree_built 1
set ::timing_view 1
read_constraints

# Column buffer at the clock port
# Its input slew is the trunk's at the column buffers on the estimate of
# the tree stage; the lane's figure moves by well under 1 ps per 10 ps of it.
set column_master BUFx8_ASAP7_75t_L
set column_input_slew 40
set_driving_cell -lib_cell $column_master -pin Y -input_transition_rise $column_input_slew \
  -input_transition_fall $column_input_slew [get_ports clk]

# Midway arrivals, as the SDC helper counts them
sta::worst_slack_cmd max
lassign [::clock_arrival::measure clk] name pins means
if {[dict size $means] != 1} {
  error "lane_latency: no single-corner register arrivals for clk ([dict size $means] corners)"
}
set values [lmap corners [dict values $pins] {lindex [dict values $corners] 0}]
set mean [lindex [dict values $means] 0]
set port_times [::clock_arrival::at_vertex [lindex [[sta::get_port_pin [get_ports clk]] vertices] 0] rise 1]
if {![dict exists $port_times clk]} {
  error "lane_latency: no clock arrival at the lane's clock port"
}
set port [lindex [dict values [dict get $port_times clk]] 0]
set latency [expr {($mean - $port) * 1e12}]
if {$latency <= 0.0 || [llength $values] < 1000} {
  error [format "lane_latency: %d registers and a latency of %.1f ps can't be the lane's" \
    [llength $values] $latency]
}

set channel [open $output w]
puts $channel [format "%.1f" $latency]
close $channel
puts [format "lane latency %s: %d registers, port %.1f ps, midway mean %.1f ps (%.1f to %.1f), %.1f ps after the port" \
  $tag [llength $values] [expr {$port * 1e12}] [expr {$mean * 1e12}] \
  [expr {[tcl::mathfunc::min {*}$values] * 1e12}] [expr {[tcl::mathfunc::max {*}$values] * 1e12}] \
  $latency]
