# kps_top hold ECO on the input ports, after the threshold swaps
#
# Flat timing counts the top's port budgets from the register nearest the
# mean clock arrival of both levels' registers. On the build whose timing
# ECO held the inputs 10 ps early, that register, in a lane, launched the
# inputs 25.6 ps before the top's own reference at SS and 14.2 ps before it
# at FF: scan_in[162] into u_ingress/port_data[5]_reg/SI held +2.8 ps in
# the top's view and -22.8 ps flat at SS, and in_tvalid into
# u_ingress/port_tvalid_reg/D +7.3 ps and -6.9 ps at FF. This stage holds
# every input's earliest arrival that much earlier, plus a margin, repairs
# hold on the routed database, places the new buffers beside their pins
# with every other cell locked, and routes the layout again from its guides.
# Sign-off and the later stages read the SDC alone.
#
# The timing ECO moved leaf buffers halfway back to their drivers to bring
# the latest registers within the flat insertion limit. One of them,
# clkbuf_6_51__f_clk_regs, was left 21 to 46 um from its 20 registers in
# lane 5's spine slice, which then read 70.3 ps of clock slew at TT
# (limit 60), 73.0 at SS, and were the latest registers flat (594.3 ps,
# skew 100.7 ps against 100). A bigger buffer read 67.3 ps: the wire is the
# cause. Every leaf whose registers read more than leaf_slew_limit at SS is
# therefore split: a copy of its buffer beside it takes the farther half of
# its registers, so each net carries half the load.
#

source [file dirname [info script]]/../common/setup.tcl
source $flow_dir/kps_top/setup.tcl
source $flow_dir/kps_top/repeater.tcl
source $platform_dir/liberty_suppressions.tcl
set_thread_count 14

define_corners slow fast
foreach corner {slow fast} {
  set lane_view $project_dir/build/$lane_master/${lane_master}_$corner.lib
  foreach file [concat [cell_liberty_files $corner] [list $sram_liberty $lane_view]] {
    read_liberty -corner $corner $file
  }
}
load_stage eco_vt
set_parasitic_estimates
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/eco.spef
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
dont_use_cells
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set block [ord::get_db_block]

# Offsets (ps)
# Scan inputs have no setup check in func and a quarter of the 10 ns shift
# period outside, so they take the SS offset; the other inputs take the FF
# offset, since their setup at SS leaves about 33 ps on in_tvalid.
set scan_offset 30.0
set port_offset 16.0
set hold_margin 4
set eco_padding 2

set report $build_dir/eco_hold.rpt
file delete $report
proc hold_report {line} {
  global report
  puts $line
  set channel [open $report a]
  puts $channel $line
  close $channel
}

proc report_corners {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
      hold_report [format "%s %s %s: worst slack %.1f ps, total negative slack %.1f ps" $label \
        $corner [dict get {max setup min hold} $side] \
        [expr {[sta::worst_slack_scene $scene $side] * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
    }
  }
}

report_corners "SDC alone"
set reference [at_mean_arrival clk]
set scan_ports [get_ports scan_in*]
set data_ports [get_ports {rst_n in_tdata* in_tkeep* in_tuser* in_tlast in_tvalid out_ready}]
set_input_delay {*}$reference -min [expr {-$scan_offset}] -add_delay $scan_ports
set_input_delay {*}$reference -min [expr {-$port_offset}] -add_delay $data_ports
hold_report "inputs held early from [get_full_name [lindex $reference end]]: [llength $scan_ports] scan inputs by $scan_offset ps, [llength $data_ports] others by $port_offset ps"
report_corners "inputs held early,"

# What the database holds before the repair
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before_masters [dict create]
set before_places [dict create]
foreach inst [$block getInsts] {
  dict set before_masters [$inst getName] [[$inst getMaster] getName]
  dict set before_places [$inst getName] [$inst getLocation]
}
set before_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before_nets [$net getName] [net_pins $net]
  }
}

remove_fillers
global_route -start_incremental

set dbu [$block getDbUnitsPerMicron]
# Lane balance
# The tree stage balances the lane pins with the lane's latency measured
# behind a column buffer, so no trunk delay is added here. The stage
# reports the lane flops' estimate against the top flops' mean on the
# extracted parasitics, from the same measurement.
set lane_latency {}
foreach {corner tag} {slow SS fast FF} {
  set channel [open $build_dir/lane_latency_$tag.txt]
  dict set lane_latency $corner [string trim [read $channel]]
  close $channel
}
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $lane_master} {
    lappend lanes $inst
  }
}
proc rising_arrival {pin_name corner} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  return [expr {[dict get [::clock_arrival::at_vertex $vertex rise 1] clk $corner] * 1e12}]
}
proc clock_means {} {
  global lanes lane_latency
  sta::worst_slack_cmd max
  lassign [::clock_arrival::measure clk] name pins means
  set result {}
  foreach corner {slow fast} {
    set sum 0.0
    foreach lane $lanes {
      set sum [expr {$sum + [rising_arrival [$lane getName]/clk $corner]}]
    }
    set pin_mean [expr {$sum / [llength $lanes]}]
    dict set result $corner [list [expr {[dict get $means $corner] * 1e12}] $pin_mean \
      [expr {$pin_mean + [dict get $lane_latency $corner]}]]
  }
  return $result
}
proc report_clock_means {label} {
  dict for {corner figures} [clock_means] {
    lassign $figures top_mean pin_mean lane_mean
    hold_report [format "%s %s: top flops' mean %.1f ps, lane pins' %.1f ps, lane flops' estimate %.1f ps, %.1f ps before the top flops" \
      $label $corner $top_mean $pin_mean $lane_mean [expr {$top_mean - $lane_mean}]]
  }
}
report_clock_means "lane balance,"

# Clock leaves with slow edges at their registers
set leaf_slew_limit 55.0
proc pin_slew {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq ""} {
    return 0.0
  }
  set vertex [lindex [$pin vertices] 0]
  return [expr {max([$vertex slew rise max], [$vertex slew fall max]) * 1e12}]
}
sta::worst_slack_cmd max
set split_nets {}
foreach inst [$block getInsts] {
  if {![regexp {^BUF} [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set loads {}
  set worst 0.0
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal] || [string match clkload* [[$iterm getInst] getName]]} {
      continue
    }
    if {[[$iterm getMTerm] getName] ne "CLK" || [[[$iterm getInst] getMaster] isBlock]
        || [regexp {^ICG} [[[$iterm getInst] getMaster] getName]]} {
      set loads {}
      break
    }
    lappend loads $iterm
    set worst [expr {max($worst, [pin_slew $iterm])}]
  }
  if {[llength $loads] >= 2 && $worst > $leaf_slew_limit} {
    lappend split_nets [list $inst $loads $worst]
  }
}
set leaf_splits 0
foreach entry $split_nets {
  lassign $entry buffer loads worst
  lassign [$buffer getLocation] bx by
  set ordered [lsort -integer -index 0 [lmap iterm $loads {
    set box [$iterm getBBox]
    list [expr {abs([$box xMin] - $bx) + abs([$box yMin] - $by)}] $iterm
  }]]
  set half [expr {[llength $ordered] / 2}]
  set far [lmap item [lrange $ordered $half end] {lindex $item 1}]
  set clone [odb::dbInst_create $block [$buffer getMaster] clock_leaf_split_$leaf_splits]
  set clone_net [odb::dbNet_create $block clock_leaf_split_${leaf_splits}_clk]
  $clone_net setSigType CLOCK
  [$clone findITerm A] connect [[$buffer findITerm A] getNet]
  [$clone findITerm Y] connect $clone_net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $clone_net
  }
  $clone setLocation $bx $by
  $clone setPlacementStatus PLACED
  hold_report [format "clock leaf %s split: %d registers, worst slew %.1f ps at SS; %s takes the farther %d" \
    [$buffer getName] [llength $loads] $worst [$clone getName] [llength $far]]
  incr leaf_splits
}
global_connect

# Parasitics: changed nets from placement, every other net from the SPEF.
# The estimates follow the edits (EST-0104).
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/eco.spef
}
foreach entry $split_nets {
  set buffer [lindex $entry 0]
  foreach iterm [$buffer getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      est::estimate_parasitic_net [get_nets [[$iterm getNet] getName]]
    }
  }
}
for {set i 0} {$i < $leaf_splits} {incr i} {
  est::estimate_parasitic_net [get_nets clock_leaf_split_${i}_clk]
}
report_corners "leaves split, inputs held early,"
foreach entry $split_nets {
  lassign $entry buffer loads worst
  set after 0.0
  foreach iterm $loads {
    set after [expr {max($after, [pin_slew $iterm])}]
  }
  hold_report [format "clock leaf %s: worst slew %.1f ps at SS before, %.1f ps estimated after" \
    [$buffer getName] $worst $after]
}

# Setup on estimates, where the split leaves clock their registers earlier
if {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12 < 3.0} {
  repair_timing -setup -setup_margin 3 -skip_pin_swap -skip_buffer_removal -skip_gate_cloning
  report_corners "setup repaired,"
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 1 -skip_pin_swap \
  -skip_buffer_removal -skip_gate_cloning
report_corners "repaired, inputs held early,"

# Slew
# The tree stage moves each top chain's scan_out buffer to the chain's new
# tail, which can leave it far from its port buffer. On the clean build of
# 2026-12-24 one drove 139 um of wire to its port buffer, 330 ps at SS
# against the kit's 320 ps, after the threshold swaps. Such a driver takes
# a stronger size here, where placement and routing follow.
#
# A stronger driver does not help where the wire itself sets the slew. On
# the rate mend's build a BUFx8 in a scan-out chain of repeaters drove
# 200 um to the next one, which read 334 ps at SS and still 326 ps at FF.
# A two-pin net longer than repeater_length gets a copy of its driver
# halfway along instead.
set repeater_length 80.0
set repeaters {}
utl::redirectStringBegin
report_check_types -max_slew -violators -scenes slow
set slews [utl::redirectStringEnd]
foreach line [split $slews \n] {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction==output"]
  if {[llength $driver] != 1} {
    continue
  }
  set inst [sta::sta_to_db_inst [$driver instance]]
  if {[regexp {^BUFx[23]_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavour]} {
    $inst swapMaster [[ord::get_db] findMaster BUFx4f_ASAP7_75t_$flavour]
    continue
  }
  if {![regexp {^(.*)/([^/]+)$} [string map {\\ ""} $name] -> load_name load_pin]} {
    continue
  }
  set load_iterm [[$block findInst $load_name] findITerm $load_pin]
  set found [two_pin_buffer_net [$load_iterm getNet]]
  if {![llength $found]} {
    hold_report "slew at $name: not a two-pin net behind a buffer, left as it is"
    continue
  }
  set length [lindex $found 2]
  if {$length < $repeater_length} {
    hold_report [format "slew at %s: %.1f um of wire, left as it is" $name $length]
    continue
  }
  set entry [add_halfway_repeater $inst $load_iterm slew_repeater_[llength $repeaters]]
  lappend repeaters $entry
  hold_report [format "slew at %s: %.1f um from %s, repeater %s halfway" $name $length \
    [$inst getName] [[lindex $entry 0] getName]]
}
if {[llength $repeaters]} {
  global_connect
  estimate_repeater_nets $repeaters
}
hold_report "slew: [sta::max_slew_violation_count] pins over their limit at SS after sizing"

# Placement: new cells beside their pins, every other cell locked
set added {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_masters $name]} {
    lappend added $inst
    dpl::set_padding_inst $inst $eco_padding $eco_padding
  } elseif {[dict get $before_masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
    dpl::set_padding_inst $inst $eco_padding $eco_padding
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
check_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Wires of the nets whose pins changed or whose cells moved
proc unroute_net {net} {
  if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    return 1
  }
  return 0
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
    incr unrouted [unroute_net $net]
  }
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_places $name] && [dict get $before_places $name] ne [$inst getLocation]} {
    incr moved
    foreach iterm [$inst getITerms] {
      incr unrouted [unroute_net [$iterm getNet]]
    }
  }
}
hold_report "cells added [llength $added], resized [llength $changed]; cells moved $moved; nets unrouted $unrouted"
foreach inst $added {
  hold_report "added [$inst getName] [[$inst getMaster] getName]"
}
foreach inst $changed {
  hold_report "resized [$inst getName] [[$inst getMaster] getName] from [dict get $before_masters [$inst getName]]"
}
global_route -end_incremental

# Fill and route the changed nets
set fill_cells {}
foreach flavour $vt_flavours {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect
# The whole layout is routed again from the global route's guides, as in the
# timing ECO. Its first run here routed only the changed nets, and after
# two iterations of 18 and 20 minutes over the whole die (557 and then 479
# markers) the router stopped on DRT-1231, a pin with no access point, at
# g_lane[4].u_spine/g_entry[0].data[215]_reg/D, a register that this stage
# did not touch. Where the stage changed nothing, the wires stay.
if {[llength $added] + [llength $changed] + $moved + $unrouted == 0} {
  hold_report "nothing changed: the layout keeps its wires"
} else {
  set rerouted 0
  foreach net [$block getNets] {
    incr rerouted [unroute_net $net]
  }
  hold_report "nets routed again from their guides: $rerouted"
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $build_dir/eco_hold_drc.rpt -droute_end_iter 24 \
    -verbose 1} message]
  set output [utl::teeStringEnd]
  if {$failed} {
    set found [regexp -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
    if {[llength $found]} {
      hold_report "eco_hold: the router stopped on [lindex $found 1], which has no access point"
    }
    error "eco_hold: detailed route failed: $message"
  }
}
save_stage eco_hold
