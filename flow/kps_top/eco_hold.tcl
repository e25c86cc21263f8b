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
# with every other cell locked, and routes only the nets that it changed.
# Sign-off and the later stages read the SDC alone.

source [file dirname [info script]]/../common/setup.tcl
source $flow_dir/kps_top/setup.tcl
source $platform_dir/liberty_suppressions.tcl
set_thread_count 6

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
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/eco.spef
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 1 -skip_pin_swap \
  -skip_buffer_removal -skip_gate_cloning
report_corners "repaired, inputs held early,"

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
detailed_route -output_drc $build_dir/eco_hold_drc.rpt -droute_end_iter 24 -verbose 1
save_stage eco_hold
