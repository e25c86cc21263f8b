# Flat setup and hold over both levels, one corner and mode a session

source [file dirname [info script]]/flat_design.tcl

set slack_limit [setting FLAT_SLACK_LIMIT 0]
set sides [dict get {SS {max min} FF {min} TT {}} $corner]
if {![llength $sides]} {
  fail "flat timing runs at SS and FF, not at $corner"
  finish
}
set paths_file [file rootname $report_file]_paths.rpt
set paths_channel [open $paths_file w]

proc report_paths {title arguments} {
  global paths_channel
  set text [capture {
    report_checks {*}$arguments -format full_clock_expanded -fields {slew cap fanout} -digits 1
  }]
  puts $paths_channel "# $title\n$text"
  if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
    fail "report_checks gave no $title"
  }
}

# Worst slack and total negative slack
foreach side $sides {
  set check [dict get {max setup min hold} $side]
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  if {abs($worst) > 1e-6} {
    fail "$check: no constrained path"
    continue
  }
  report "$check: worst slack [picoseconds $worst] ps, total negative slack [picoseconds $total] ps"
  if {$worst * 1e12 < $slack_limit} {
    fail "$check slack [picoseconds $worst] ps is below $slack_limit ps"
  }
  report_paths "worst $check paths" [list -path_delay $side -group_path_count 10]
}

# Paths between the levels
# A path from a top register to a lane register, or back, crosses the top's
# tree and a lane's, which the levels' own sign-off never times together.
if {$design eq "kps_top"} {
  set top_registers {}
  set lane_registers {}
  foreach register [all_registers] {
    if {[lane_of [get_full_name $register]] eq ""} {
      lappend top_registers $register
    } else {
      lappend lane_registers $register
    }
  }
  report "registers: [llength $top_registers] top, [llength $lane_registers] in the lanes"
  foreach {direction from to} [list "top to lane" $top_registers $lane_registers \
    "lane to top" $lane_registers $top_registers] {
    foreach side $sides {
      set check [dict get {max setup min hold} $side]
      set ends [find_timing_paths -from $from -to $to -path_delay $side -group_path_count 1]
      if {![llength $ends]} {
        fail "$direction $check: no path found"
        continue
      }
      set end [lindex $ends 0]
      set start [get_full_name [[[$end path] start_path] pin]]
      report "$direction $check: worst slack [picoseconds [$end slack]] ps, from $start to [get_full_name [$end pin]]"
      report_paths "$direction, worst $check paths" \
        [list -from $from -to $to -path_delay $side -group_path_count 5]
    }
  }
}

close $paths_channel
report "paths: $paths_file"
finish
