# kps_top timing ECO on the routed layout
#
# The routed top misses by a few picoseconds in four classes, each read
# from the extracted parasitics of the route: setup at SS in the spine's
# serializer, hold at FF on scan-in pins beside the dealer, slew at SS on
# long or heavily loaded nets that repair on global-route parasitics left
# within its estimate, and flat insertion delay at SS, where leaf buffers
# that the clock-tree stage moved to the middle of their registers hang on
# long input wires. This stage repairs them on the routed database, with the
# input ports' hold for flat timing, and routes the layout again from its
# guides.

source [file dirname [info script]]/../common/setup.tcl
source $flow_dir/kps_top/setup.tcl
source $flow_dir/kps_top/repeater.tcl
source $platform_dir/liberty_suppressions.tcl
set_thread_count 14

# Views at the slow and fast corners
define_corners slow fast
foreach corner {slow fast} {
  set lane_view $project_dir/build/$lane_master/${lane_master}_$corner.lib
  foreach file [concat [cell_liberty_files $corner] [list $sram_liberty $lane_view]] {
    read_liberty -corner $corner $file
  }
}
load_stage route

# Parasitics
# Nets that the ECO makes or changes are estimated from placement; every
# other net keeps the extracted SPEF, which ran in a session of its own
# because extraction drops the router's patches from the database that it
# reads. Each corner reads the SPEF for itself: with one read, the fast
# corner took the slow corner's reduced networks and read hold 12 ps worse
# than sign-off. The SDC comes after it, so that the port budgets count
# from the routed mean.
set_parasitic_estimates
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/route.spef
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
dont_use_cells
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Input ports' hold, over-constrained in this session only
# Flat timing counts the port budgets from the register nearest the mean
# clock arrival of both levels' registers, which comes before the top's own
# reference: on an earlier build a scan-in path held +2.8 ps in the top's
# view and -22.8 ps flat at SS, and in_tvalid +7.3 ps and -6.9 ps at FF.
# Every input's earliest arrival therefore comes earlier here, by the hold
# ECO's offsets, so that the buffers go in with this stage's route and the
# hold ECO finds nothing left. Sign-off and the later stages read the SDC
# alone.
set scan_hold_offset 30.0
set port_hold_offset 16.0
set port_reference [at_mean_arrival clk]
set scan_ports [get_ports scan_in*]
set data_ports [get_ports {rst_n in_tdata* in_tkeep* in_tuser* in_tlast in_tvalid out_ready}]
set_input_delay {*}$port_reference -min [expr {-$scan_hold_offset}] -add_delay $scan_ports
set_input_delay {*}$port_reference -min [expr {-$port_hold_offset}] -add_delay $data_ports
puts "eco: [llength $scan_ports] scan inputs held $scan_hold_offset ps and [llength $data_ports] others $port_hold_offset ps earlier, from [get_full_name [lindex $port_reference end]]"

# Limits and margins
# Flat insertion delay is judged on the late arrival at SS; the top's own
# registers are measured here against the limit less a margin for the
# route that follows. Repairs run on estimates for the changed nets, which
# read low against extraction: the margins cover that.
set insertion_limit 595.0
set insertion_margin 5.0
set clock_wire_limit 8.0
set clock_group_range 20.0
set slew_margin 20
set setup_margin 8
set hold_margin 8
# New and resized cells keep two sites clear on each side, so that a
# neighbour's pins keep their access points. Next to a new hold buffer, a
# scan flop's SI pin lost every access point and stopped the router
# (DRT-1231).
set eco_padding 2

file delete $build_dir/eco.rpt
proc eco_report {line} {
  global build_dir
  puts $line
  set channel [open $build_dir/eco.rpt a]
  puts $channel $line
  close $channel
}

proc report_corners {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
      eco_report [format "%s %s %s: worst slack %.1f ps, total negative slack %.1f ps" $label \
        $corner [dict get {max setup min hold} $side] \
        [expr {[sta::worst_slack_scene $scene $side] * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
    }
  }
  eco_report "$label slew: [sta::max_slew_violation_count] pins over their limit"
}

# Late arrival of the rising clock at a pin, slow corner, in ps
proc late_arrival {pin} {
  set arrival ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[string match "* slow ^max clk ^ (clock prop)*" [$path tag]]} {
      set time [expr {[$path arrival] * 1e12}]
      if {$arrival eq "" || $time > $arrival} {
        set arrival $time
      }
    }
  }
  $paths finish
  return $arrival
}

proc report_insertion {label} {
  global insertion_limit
  sta::worst_slack_cmd max
  set latest 0.0
  set name ""
  set over 0
  foreach pin [all_registers -clock_pins] {
    set arrival [late_arrival $pin]
    if {$arrival eq ""} {
      continue
    }
    if {$arrival > $insertion_limit} {
      incr over
    }
    if {$arrival > $latest} {
      set latest $arrival
      set name [get_full_name $pin]
    }
  }
  eco_report [format "%s insertion at SS: latest top register %.1f ps at %s, %d over %.0f ps" \
    $label $latest $name $over $insertion_limit]
}

report_corners before
report_insertion before

# What the database holds before the ECO: each cell's master and place,
# and each net's pins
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

# 1. Clock buffers on long input wires
# A buffer above registers that arrive late at SS, and whose input wire
# takes more than clock_wire_limit, moves halfway back toward its driver:
# the wire's delay grows with the square of its length, and the buffer's
# own delay with the slew that the wire gives it. Only buffers whose
# registers all arrive within clock_group_range of the target move: a
# buffer higher in the tree, above early registers too, stays.
proc clock_tree_buffers {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      if {[regexp {^ICG} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend found {*}[clock_tree_buffers [$output getNet] [expr {$depth + 1}]]
          }
        }
      }
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found [list $inst $iterm]
        lappend found {*}[clock_tree_buffers [$output getNet] [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

# Earliest and latest late arrival among the registers below a buffer
proc arrivals_below {inst} {
  set earliest 1e9
  set latest 0.0
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[regexp {^(BUF|INV|ICG)} $master]} {
        lassign [arrivals_below $load] early late
        set earliest [expr {min($earliest, $early)}]
        set latest [expr {max($latest, $late)}]
      } elseif {![[$load getMaster] isBlock]} {
        set pin [get_pins -quiet "[$load getName]/[[$iterm getMTerm] getName]"]
        if {$pin ne ""} {
          set arrival [late_arrival $pin]
          if {$arrival ne ""} {
            set earliest [expr {min($earliest, $arrival)}]
            set latest [expr {max($latest, $arrival)}]
          }
        }
      }
    }
  }
  return [list $earliest $latest]
}

# The target also keeps the flat skew: no register later than the earliest
# sink plus skew_limit less skew_margin. On the first routed build of this
# RTL the top's own flops spread 103.5 ps at SS, and its latest sat behind
# leaf buffers with 67 to 78 ps stages that the insertion target alone left.
# A lane's earliest flop is estimated from its clock pin and the lane's
# measured latency, less lane_early: in that measurement the lane's flops
# span 201.3 to 238.4 ps around a mean of 216.8 ps at SS.
set skew_limit 100.0
set skew_margin 8.0
set lane_early 15.5
set channel [open $build_dir/lane_latency_SS.txt]
set lane_latency [string trim [read $channel]]
close $channel
sta::worst_slack_cmd max
set earliest_sink 1e9
set earliest_name ""
foreach pin [all_registers -clock_pins] {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    continue
  }
  set arrival [late_arrival $pin]
  if {$arrival ne "" && $arrival < $earliest_sink} {
    set earliest_sink $arrival
    set earliest_name [get_full_name $pin]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $lane_master} {
    continue
  }
  set arrival [late_arrival [get_pins [$inst getName]/clk]]
  if {$arrival eq ""} {
    error "eco: no clock arrival at [$inst getName]/clk"
  }
  set lane_earliest [expr {$arrival + $lane_latency - $lane_early}]
  if {$lane_earliest < $earliest_sink} {
    set earliest_sink $lane_earliest
    set earliest_name "[$inst getName] (estimate)"
  }
}
set skew_target [expr {$earliest_sink + $skew_limit - $skew_margin}]
set clock_moves {}
set target [expr {min($insertion_limit - $insertion_margin, $skew_target)}]
eco_report [format "clock move target %.1f ps at SS: earliest sink %.1f ps at %s" $target \
  $earliest_sink $earliest_name]
set clock_net [[$block findBTerm clk] getNet]
foreach entry [clock_tree_buffers $clock_net 0] {
  lassign $entry inst input
  set driver [[$input getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set input_pin [get_pins "[$inst getName]/[[$input getMTerm] getName]"]
  set driver_pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  set input_arrival [late_arrival $input_pin]
  set driver_arrival [late_arrival $driver_pin]
  if {$input_arrival eq "" || $driver_arrival eq ""} {
    continue
  }
  set wire [expr {$input_arrival - $driver_arrival}]
  if {$wire <= $clock_wire_limit} {
    continue
  }
  lassign [arrivals_below $inst] earliest latest
  if {$latest <= $target || $earliest < $target - $clock_group_range} {
    continue
  }
  lappend clock_moves [list $inst $driver $wire $earliest $latest]
}
# A buffer that clocks registers itself moves only so far that every one of
# them stays within clock_reach_limit of it: a leaf 65 um from one of its
# registers broke the clock slew limit at TT. Where halfway would take it
# beyond, it moves the largest tenth of the way that keeps the limit.
set clock_reach_limit 55.0
proc farthest_register {inst x y} {
  global dbu
  set farthest 0.0
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock]
          || [regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      set box [$iterm getBBox]
      set distance [expr {double(abs([$box xMin] - $x) + abs([$box yMin] - $y)) / $dbu}]
      set farthest [expr {max($farthest, $distance)}]
    }
  }
  return $farthest
}
set candidates $clock_moves
set clock_moves {}
foreach move $candidates {
  lassign $move inst driver wire earliest latest
  lassign [[$driver getInst] getLocation] dx dy
  lassign [$inst getLocation] x y
  set share 0
  foreach tenths {5 4 3 2 1} {
    set nx [expr {$x + ($dx - $x) * $tenths / 10}]
    set ny [expr {$y + ($dy - $y) * $tenths / 10}]
    set reach [farthest_register $inst $nx $ny]
    if {$reach <= $clock_reach_limit} {
      set share $tenths
      break
    }
  }
  if {!$share} {
    eco_report [format "clock buffer %s stays: moved a tenth of the way, its farthest register would be %.1f um away" \
      [$inst getName] $reach]
    continue
  }
  lappend clock_moves $move
  $inst setLocation $nx $ny
  eco_report [format "clock buffer %s moved %d tenths of the way from (%.2f, %.2f) to (%.2f, %.2f): input wire %.1f ps, registers below %.1f to %.1f ps, farthest %.1f um" \
    [$inst getName] $share [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [expr {double($nx) / $dbu}] [expr {double($ny) / $dbu}] $wire $earliest $latest $reach]
}

# Long two-pin nets
# A net's wire can read far slower after this stage's whole-die route than
# on the route that the stage starts from. On the rate mend's build a BUFx8
# in a scan-out chain of repeaters drove 200.6 um to the next one: 191.7 ps
# of slew at SS on the extracted route, and 334.4 ps at sign-off after this
# stage's route (limit 320). Every two-pin signal net behind a buffer that
# spans more than long_net_length therefore gets a copy of its driver
# halfway along here, where repair, placement and routing follow. The split
# comes before the estimates below, which must see every edit (EST-0104).
set long_net_length 180.0
set long_nets {}
foreach net [$block getNets] {
  set found [two_pin_buffer_net $net]
  if {[llength $found] && [lindex $found 2] > $long_net_length} {
    lappend long_nets $found
  }
}
set repeaters {}
foreach found $long_nets {
  lassign $found driver load_iterm length
  set entry [add_halfway_repeater $driver $load_iterm long_net_repeater_[llength $repeaters]]
  lappend repeaters $entry
  eco_report [format "long net %s: %.1f um from %s to %s, repeater %s halfway" \
    [[lindex $entry 1] getName] $length [$driver getName] [[$load_iterm getInst] getName] \
    [[lindex $entry 0] getName]]
}
if {[llength $repeaters]} {
  global_connect
}
eco_report "long nets split: [llength $repeaters]"

# The moved buffers' nets and the repeaters' nets are estimated from their
# new places; every other net reads the SPEF again over the estimates. The
# estimates follow the edits, since the estimator stops on edits that it did
# not see (EST-0104).
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/route.spef
}
set clock_moved [dict create]
foreach move $clock_moves {
  set inst [lindex $move 0]
  dict set clock_moved [$inst getName] 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      est::estimate_parasitic_net [get_nets [[$iterm getNet] getName]]
    }
  }
}
estimate_repeater_nets $repeaters
report_insertion "clock buffers moved,"

# 2. Slew, setup and hold
# Repairs that reconnect pins within a cell or between cells that stay
# (pin swaps, buffer removal, gate cloning) are left out.
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_buffer_removal \
  -skip_gate_cloning
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2 -skip_pin_swap \
  -skip_buffer_removal -skip_gate_cloning
report_corners repaired
report_insertion repaired

# Scan-out drivers
# The tree stage moves each top chain's scan_out buffer to the chain's new
# tail, which can leave it far from its port buffer. On the clean build of
# 2026-12-24 one drove 139 um of wire, and after this stage's route it read
# 330 ps of slew at SS against the kit's 320 ps. A BUFx2 or BUFx3 there
# whose load reads more than scan_out_slew_limit takes a BUFx4f now, so
# that it is placed and routed with the rest.
set scan_out_slew_limit 270.0
proc load_slew {inst} {
  set worst 0.0
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return $worst
  }
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set worst [expr {max($worst, [$vertex slew rise max] * 1e12, [$vertex slew fall max] * 1e12)}]
  }
  return $worst
}
set scan_out_sized 0
foreach inst [$block getInsts] {
  if {![string match scan_out_buffer_* [$inst getName]]
      || ![regexp {^BUFx[23]_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavour]} {
    continue
  }
  set slew [load_slew $inst]
  if {$slew > $scan_out_slew_limit} {
    $inst swapMaster [[ord::get_db] findMaster BUFx4f_ASAP7_75t_$flavour]
    eco_report [format "scan-out driver %s: %.1f ps of slew at its load, now %s" [$inst getName] \
      $slew [[$inst getMaster] getName]]
    incr scan_out_sized
  }
}
eco_report "scan-out drivers sized: $scan_out_sized"

# 3. Placement
# Cells that change only their threshold flavour keep their place and
# wires, since the flavours share one layout. New and resized cells are
# placed with padding while every other cell stays locked.
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} name
  return $name
}
set added {}
set resized {}
set swapped {}
set moving {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $before_masters $name]} {
    lappend added $inst
    lappend moving $inst
  } elseif {[dict get $before_masters $name] ne $master} {
    if {[footprint [dict get $before_masters $name]] eq [footprint $master]} {
      lappend swapped $inst
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    } else {
      lappend resized $inst
      lappend moving $inst
    }
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    if {![dict exists $clock_moved $name]} {
      $inst setPlacementStatus LOCKED
    } else {
      lappend moving $inst
    }
  }
}
foreach inst $moving {
  dpl::set_padding_inst $inst $eco_padding $eco_padding
}
detailed_placement
check_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# 4. Wires
# A net loses its wires when its pins changed, or when a cell on it moved
# or took another layout.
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
  if {![dict exists $before_places $name]} {
    continue
  }
  set changed [expr {[dict get $before_places $name] ne [$inst getLocation]}]
  if {!$changed && [dict get $before_masters $name] ne [[$inst getMaster] getName]} {
    set changed [expr {[footprint [dict get $before_masters $name]] ne
                       [footprint [[$inst getMaster] getName]]}]
  }
  if {$changed} {
    incr moved
    foreach iterm [$inst getITerms] {
      incr unrouted [unroute_net [$iterm getNet]]
    }
  }
}
eco_report "cells added [llength $added], resized [llength $resized], flavour swapped [llength $swapped]; existing cells moved or resized $moved; nets unrouted $unrouted"
foreach inst $added {
  eco_report "added [$inst getName] [[$inst getMaster] getName]"
}
foreach inst [concat $resized $swapped] {
  eco_report "resized [$inst getName] [[$inst getMaster] getName] from [dict get $before_masters [$inst getName]]"
}
global_route -end_incremental

# 5. Fill and detailed route
set fill_cells {}
foreach flavour $vt_flavours {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect
# The router works on the whole layout again from the global route's
# guides. Kept around the changed nets, the old wires led it into pins
# that it gave no access point once it ripped them up: it stopped on
# DRT-1231 in its third iteration, twice, on the D and SI pins of spine
# registers that the ECO did not touch. Routed from the guides, the same
# layout had routed clean.
set rerouted 0
foreach net [$block getNets] {
  incr rerouted [unroute_net $net]
}
eco_report "nets routed again from their guides: $rerouted"
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $build_dir/eco_drc.rpt -droute_end_iter 24 -verbose 1} \
  message]
set output [utl::teeStringEnd]
if {$failed} {
  set found [regexp -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
  if {[llength $found]} {
    eco_report "eco: the router stopped on [lindex $found 1], which has no access point"
  }
  error "eco: detailed route failed: $message"
}
save_stage eco
