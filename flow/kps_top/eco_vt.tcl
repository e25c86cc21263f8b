# kps_top threshold swaps on the ECO's routed layout
#
# The timing ECO repairs on estimates for the nets that it changes, and
# routes the whole layout again from the guides. On the extracted result its
# first run missed setup at SS by 24.4 ps on 13 spine endpoints, where the
# moved leaf buffers clock the serializer's registers earlier than the
# estimate said. Cells on those paths move from the regular to the low
# threshold flavour here: the flavours share one layout, so no wire
# changes. Hold is reported after the swaps.

source [file dirname [info script]]/../common/setup.tcl
source $flow_dir/kps_top/setup.tcl
source $platform_dir/liberty_suppressions.tcl
set_thread_count 8

define_corners slow fast
foreach corner {slow fast} {
  set lane_view $project_dir/build/$lane_master/${lane_master}_$corner.lib
  foreach file [concat [cell_liberty_files $corner] [list $sram_liberty $lane_view]] {
    read_liberty -corner $corner $file
  }
}
load_stage eco
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/eco.spef
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Paths within the margin (ps) at SS take the swaps, a few rounds at most.
# A cell whose output holds less than hold_guard (ps) of hold slack keeps
# its flavour, because the hold ECO that follows should find nothing to
# repair and leave the layout unrouted.
set setup_margin 5.0
set hold_guard 15.0
set rounds 4
set guarded {}
set db [ord::get_db]
set report $build_dir/eco_vt.rpt
file delete $report

proc vt_report {line} {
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
      vt_report [format "%s %s %s: worst slack %.1f ps, total negative slack %.1f ps" $label \
        $corner [dict get {max setup min hold} $side] \
        [expr {[sta::worst_slack_scene $scene $side] * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
    }
  }
}

proc path_pins {path_end} {
  return [[$path_end path] pins]
}

report_corners before
set swapped {}
for {set round 1} {$round <= $rounds} {incr round} {
  set ends [find_timing_paths -path_delay max -corner slow -group_path_count 1000 \
    -endpoint_path_count 3 -slack_max $setup_margin]
  set count 0
  foreach path_end $ends {
    foreach pin [path_pins $path_end] {
      set inst [$pin instance]
      if {$inst eq "NULL" || $inst eq "" || [get_property $pin direction] ne "output"} {
        continue
      }
      set cell [sta::sta_to_db_inst $inst]
      set master [[$cell getMaster] getName]
      # Clock gates, registers and hold buffers keep their flavour.
      if {[regexp {^(SDF|DFF|ICG|HB)} $master]
          || ![regexp {^(.*)_ASAP7_75t_R$} $master -> base]} {
        continue
      }
      set faster [$db findMaster ${base}_ASAP7_75t_L]
      if {$faster eq "NULL"} {
        continue
      }
      if {[get_property $pin slack_min] < $hold_guard} {
        lappend guarded [$cell getName]
        continue
      }
      $cell swapMaster $faster
      lappend swapped [list [$cell getName] $master [$faster getName]]
      incr count
    }
  }
  vt_report "round $round: [llength $ends] paths within $setup_margin ps, $count cells swapped"
  if {!$count} {
    break
  }
}

# Slew
# The ECO's repair left a few port buffers on long wires over the slew
# limit at SS, on estimates that read low. Their drivers take the low
# threshold flavour too, which drives the same wire harder.
utl::redirectStringBegin
report_check_types -max_slew -violators -scenes slow
set slews [utl::redirectStringEnd]
set count 0
foreach line [split $slews \n] {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    continue
  }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  if {[llength $driver] != 1} {
    continue
  }
  set cell [sta::sta_to_db_inst [$driver instance]]
  set master [[$cell getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_R$} $master -> base]} {
    continue
  }
  set faster [$db findMaster ${base}_ASAP7_75t_L]
  if {$faster eq "NULL"} {
    continue
  }
  $cell swapMaster $faster
  lappend swapped [list [$cell getName] $master [$faster getName]]
  incr count
}
vt_report "slew: $count drivers swapped; [sta::max_slew_violation_count] pins over their limit after"

report_corners after
vt_report "cells swapped: [llength $swapped]; kept for hold: [llength [lsort -unique $guarded]]"
foreach swap $swapped {
  vt_report [join $swap " "]
}
save_stage eco_vt
