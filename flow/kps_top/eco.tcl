# kps_top timing ECO on the routed layout

source [file dirname [info script]]/../common/setup.tcl
source $flow_dir/kps_top/setup.tcl
source $platform_dir/liberty_suppressions.tcl
set_thread_count 12

# Views at the slow and fast corners
define_corners slow fast
foreach corner {slow fast} {
  set lane_view $project_dir/build/$lane_master/${lane_master}_$corner.lib
  foreach file [concat [cell_liberty_files $corner] [list $sram_liberty $lane_view]] {
    read_liberty -corner $corner $file
  }
}
load_stage route

# The extraction ran in a session of its own, because it drops the
# router's patches from the database that it reads. Each corner reads the
# SPEF for itself: with one read, the fast corner took the slow corner's
# reduced networks and read hold 12 ps worse than sign-off. The SDC comes
# after it, so that the port budgets count from the routed mean.
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/route.spef
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_parasitic_estimates
dont_use_cells
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc report_corners {label} {
  global build_dir
  set channel [open $build_dir/eco.rpt a]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
      set line [format "%s %s %s: worst slack %.1f ps, total negative slack %.1f ps" $label \
        $corner [dict get {max setup min hold} $side] \
        [expr {[sta::worst_slack_scene $scene $side] * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
      puts $line
      puts $channel $line
    }
  }
  close $channel
}

file delete $build_dir/eco.rpt
report_corners before

# Repair
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5 -skip_pin_swap
repair_timing -hold -hold_margin 5 -max_buffer_percent 2

# Placement
# Unchanged cells are locked, so that detailed placement moves only the new
# and resized ones.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $masters $name]} {
    lappend changed [list $inst added $master]
  } elseif {[dict get $masters $name] ne $master} {
    lappend changed [list $inst "resized from [dict get $masters $name]" $master]
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Wires of every net on a changed cell, and on the cells within a micron of
# it, are routed again. With the changed cells' nets alone, the router
# stopped on a neighbour's pin that had lost its access point (DRT-1231).
proc unroute {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

set bin [expr {5 * $dbu}]
set bins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [string match FILLER* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend bins [expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}] $inst
}
set margin $dbu
set channel [open $build_dir/eco.rpt a]
puts $channel "cells added or resized: [llength $changed]"
foreach change $changed {
  lassign $change inst action master
  puts $channel "[$inst getName] $master $action"
  unroute $inst
  set box [$inst getBBox]
  set column [expr {[$box xMin] / $bin}]
  set row [expr {[$box yMin] / $bin}]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      if {![dict exists $bins [expr {$column + $dx}],[expr {$row + $dy}]]} {
        continue
      }
      foreach other [dict get $bins [expr {$column + $dx}],[expr {$row + $dy}]] {
        set near [$other getBBox]
        if {[$near xMax] >= [$box xMin] - $margin && [$near xMin] <= [$box xMax] + $margin
            && [$near yMax] >= [$box yMin] - $margin && [$near yMin] <= [$box yMax] + $margin} {
          unroute $other
        }
      }
    }
  }
}
close $channel
global_route -end_incremental
report_corners repaired

# Fill and route
set fill_cells {}
foreach flavour $vt_flavours {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect
# Should a pin still lose its access, its net and its cell's nets lose
# their wires too, and the router runs again.
for {set attempt 0} {$attempt < 3} {incr attempt} {
  if {![catch {detailed_route -output_drc $build_dir/eco_drc.rpt -droute_end_iter 16 -verbose 1} \
        message]} {
    break
  }
  set log [open $build_dir/eco.log]
  set found [regexp -all -inline {DRT-1231\] Pin (\S+)/(\S+) does not have access point} [read $log]]
  close $log
  if {![llength $found]} {
    error $message
  }
  lassign [lrange $found end-2 end] -> name pin
  puts "eco: $name/$pin has no access point, routing its cell's nets again"
  unroute [$block findInst $name]
}
if {$attempt == 3} {
  error "eco: the router stopped three times on pins without access"
}
save_stage eco
