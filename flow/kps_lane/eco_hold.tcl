# kps_lane hold repair on the routed layout, by threshold swaps
#
# The route stage repairs hold on global-route parasitics with a 10 ps
# margin. On the first build without the mirroring pass, one SRAM write-data
# pin came out -0.4 ps at FF on the extracted layout, and flat timing reads
# hold inside the lane a few ps worse than the lane alone. Each cell on a
# path under hold_margin at FF takes the regular threshold in place of the
# low one, while setup at SS keeps setup_margin. The flavours share their
# footprint and pins, so no cell moves and no wire changes. A first version
# that added hold buffers and routed the changed nets stopped after 90
# minutes on DRT-1231 at registers it had not touched.

source [file dirname [info script]]/../common/setup.tcl
source $flow_dir/kps_lane/setup.tcl
source $platform_dir/liberty_suppressions.tcl
set_thread_count 4

define_corners slow fast
foreach corner {slow fast} {
  foreach file [concat [cell_liberty_files $corner] [list $sram_liberty]] {
    read_liberty -corner $corner $file
  }
}
load_stage route
set_parasitic_estimates
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/route.spef
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
dont_use_cells
set db [ord::get_db]
set block [ord::get_db_block]

set hold_margin 6
set setup_margin 20
set rounds 4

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

report_corners "routed"
foreach path [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 \
                -slack_max $hold_margin] {
  hold_report [format "under the margin: %s from %s, %.1f ps" \
    [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]] \
    [get_property $path slack]]
}

# Swaps, path by path
set swapped {}
for {set round 1} {$round <= $rounds} {incr round} {
  set ends [find_timing_paths -path_delay min -corner fast -group_path_count 200 \
    -endpoint_path_count 1 -slack_max $hold_margin]
  # Cells first: a swap updates the timer, which frees the paths.
  set cells {}
  foreach path_end $ends {
    foreach pin [[$path_end path] pins] {
      set inst [$pin instance]
      if {$inst eq "NULL" || $inst eq "" || [get_property $pin direction] ne "output"} {
        continue
      }
      # The clock tree keeps its flavour: a slower leaf delays its registers.
      set cell [sta::sta_to_db_inst $inst]
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
        continue
      }
      if {[lsearch -exact $cells $cell] < 0} {
        lappend cells $cell
      }
    }
  }
  set count 0
  foreach cell $cells {
    set master [[$cell getMaster] getName]
    if {[regexp {^ICG} $master] || ![regexp {^(.*)_ASAP7_75t_L$} $master -> base]} {
      continue
    }
    set slower [$db findMaster ${base}_ASAP7_75t_R]
    if {$slower eq "NULL"} {
      continue
    }
    $cell swapMaster $slower
    if {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12 < $setup_margin} {
      $cell swapMaster [$db findMaster $master]
      continue
    }
    lappend swapped [list [$cell getName] $master [$slower getName]]
    incr count
  }
  hold_report "round $round: [llength $ends] endpoints under $hold_margin ps at FF, $count cells swapped"
  if {!$count} {
    break
  }
}
report_corners "swapped"
hold_report "cells swapped: [llength $swapped]"
foreach swap $swapped {
  hold_report [join $swap " "]
}
save_stage eco_hold
