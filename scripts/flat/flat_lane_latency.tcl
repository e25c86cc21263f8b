# The lane's clock latency as the flat design sees it, one corner a session
#
# The top's tree stage balances the lane pins against the top's flops with
# a figure for the lane's mean register clock arrival after its clock pin.
# This session measures that figure behind the top's own tree: for each
# lane, the midway arrival (between early and late) at the first cells on
# the lane's clock net, and the midway mean over the lane's flop and SRAM
# clock pins, as the SDC's helper counts them. It reports; it judges
# nothing, and fails only where a figure can't be read.

source [file dirname [info script]]/flat_design.tcl

sta::worst_slack_cmd max
lassign [::clock_arrival::measure clk] name pins means
if {![dict size $means]} {
  fail "no propagated clock clk reaches a register"
  finish
}
set by_lane {}
set top {}
dict for {pin corners} $pins {
  set value [expr {[lindex [dict values $corners] 0] * 1e12}]
  set lane [lane_of [get_full_name $pin]]
  if {$lane eq ""} {
    lappend top $value
  } else {
    dict lappend by_lane $lane $value
  }
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
report [format "top registers: %d, midway mean %.1f ps" [llength $top] [mean $top]]
set all {}
set latencies {}
dict for {lane values} $by_lane {
  set entry {}
  foreach load [get_pins -quiet -of_objects [get_nets -quiet [string map {[ \\[ ] \\]} $lane]/clk]] {
    if {[get_property $load is_hierarchical] || [lane_of [get_full_name $load]] ne $lane
        || [get_property $load direction] ne "input"} {
      continue
    }
    set vertex [lindex [$load vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise 1]
    if {[dict exists $times clk]} {
      lappend entry [expr {[lindex [dict values [dict get $times clk]] 0] * 1e12}]
    }
  }
  if {![llength $entry]} {
    fail "$lane: no clocked cell on its clock net $lane/clk"
    continue
  }
  set pin [mean $entry]
  set latency [expr {[mean $values] - $pin}]
  lappend latencies $latency
  lappend all {*}$values
  report [format "%s: clock net loads %d at %.1f ps, registers %d, midway mean %.1f ps, %.1f ps after the pin" \
    $lane [llength $entry] $pin [llength $values] [mean $values] $latency]
}
if {[llength $latencies]} {
  report [format "lanes: registers' midway mean %.1f ps, %.1f ps before the top registers; latency after the lane pin %.1f ps on average" \
    [mean $all] [expr {[mean $top] - [mean $all]}] [mean $latencies]]
}
finish
