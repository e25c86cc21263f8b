# Flat timing session of kps_top with its lanes' own netlists and parasitics

set script_dir [file dirname [file normalize [info script]]]
set project_dir [file normalize $script_dir/../..]
source $project_dir/flow/common/platform.tcl
suppress_msg 1212

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    if {[info exists ::report_channel]} {
      fail "$name is not set"
      finish
    }
    puts "FAIL $name is not set"
    exit 2
  }
  return $default
}

# Report
# Every line goes to the log and to the session's report. A failure is
# collected, and finish writes the verdict as the report's last line.
set report_file [setting FLAT_REPORT]
file mkdir [file dirname $report_file]
file delete $report_file
set report_channel [open $report_file w]
set failures {}

proc report {line} {
  global report_channel
  puts $line
  puts $report_channel $line
  flush $report_channel
}

proc fail {line} {
  global failures
  lappend failures $line
  report "FAIL $line"
}

proc finish {} {
  global failures report_channel
  if {[llength $failures]} {
    report "result: FAIL, [llength $failures] failed: [join $failures {; }]"
    close $report_channel
    exit 1
  }
  report "result: PASS"
  close $report_channel
  exit 0
}

# Text that a script prints, run in the caller's scope. The tool's own
# with_output_to_variable runs its body in a scope of its own and drops any
# error, so it is not used.
proc capture {script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} result options]
  set text [sta::redirect_string_end]
  if {$status} {
    return -options $options $result
  }
  return $text
}

proc picoseconds {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

proc require_file {file_name what} {
  if {![file isfile $file_name]} {
    fail "$what $file_name is missing"
    finish
  }
}

# Inputs
set design [setting FLAT_DESIGN kps_top]
set corner [setting FLAT_CORNER]
set mode [setting SIGNOFF_MODE func]
if {$design ni {kps_top kps_lane}} {
  fail "FLAT_DESIGN is $design, not kps_top or kps_lane"
  finish
}
if {![dict exists {SS slow TT typical FF fast} $corner]} {
  fail "FLAT_CORNER is $corner, not SS, TT or FF"
  finish
}
set lane_netlist [setting FLAT_LANE_NETLIST]
set lane_spef [setting FLAT_LANE_SPEF]
require_file $lane_netlist "lane netlist"
require_file $lane_spef "lane SPEF"
if {$design eq "kps_top"} {
  set top_netlist [setting FLAT_TOP_NETLIST]
  set top_spef [setting FLAT_TOP_SPEF]
  require_file $top_netlist "top netlist"
  if {$top_spef ne "none"} {
    require_file $top_spef "top SPEF"
  }
  report "design: kps_top flat, corner $corner, mode $mode"
  report "netlists: $top_netlist (top), $lane_netlist (each lane)"
} else {
  report "design: kps_lane alone, corner $corner, mode $mode"
  report "netlist: $lane_netlist"
}

# Views
foreach file [cell_liberty_files [dict get {SS slow TT typical FF fast} $corner]] {
  read_liberty $file
}
read_liberty $sram_liberty

# Netlists
# The lane is linked to its gate-level netlist, so no Liberty view of the lane
# is read.
read_verilog $lane_netlist
if {$design eq "kps_top"} {
  read_verilog $top_netlist
}
link_design $design
if {![sta::network_is_linked]} {
  fail "$design did not link"
  finish
}

set lanes {}
set unlinked {}
set leaf_count 0
foreach instance [get_cells -hierarchical *] {
  if {[$instance is_leaf]} {
    incr leaf_count
    if {[$instance liberty_cell] eq "NULL"} {
      lappend unlinked [get_full_name $instance]
    }
  } elseif {[get_property $instance ref_name] eq "kps_lane"} {
    lappend lanes [get_full_name $instance]
  }
}
set lanes [lsort -dictionary $lanes]
if {[llength $unlinked]} {
  fail "[llength $unlinked] instances have no Liberty cell or netlist: [lrange $unlinked 0 9]"
}
if {$design eq "kps_top"} {
  set lane_instances [get_cells -filter "ref_name==kps_lane" *]
  if {![llength $lanes] || [llength $lanes] != [llength $lane_instances]} {
    fail "[llength $lane_instances] kps_lane instances, [llength $lanes] of them linked to the lane netlist"
  }
  report "linked: $leaf_count cells, [llength $lanes] lanes ([join $lanes {, }])"
} else {
  report "linked: $leaf_count cells"
}
if {[llength $failures]} {
  finish
}

# Level of an instance or pin, by its path
proc lane_of {name} {
  global lanes
  foreach lane $lanes {
    if {[string first $lane/ $name] == 0} {
      return $lane
    }
  }
  return ""
}

# A SPEF that names a net or pin missing from the netlist fails.
proc read_parasitics {file_name args} {
  set messages [capture { read_spef {*}$args $file_name }]
  puts -nonewline $messages
  set count [regexp -all -line {^(Warning|Error)} $messages]
  if {$count} {
    fail "$file_name gave $count warnings or errors, first: [lindex [split [string trim $messages] \n] 0]"
  }
}

# Parasitics
# The top's SPEF is read first. Reading a top net clears its network, and
# each lane's SPEF adds its port segments to the network of the top net that
# the port connects to, so the other order would drop them.
if {$design eq "kps_top"} {
  if {$top_spef eq "none"} {
    fail "no top SPEF read (FLAT_TOP_SPEF is none), so the top's nets carry no parasitics"
  } else {
    read_parasitics $top_spef
    report "parasitics: $top_spef (top)"
  }
  foreach lane $lanes {
    read_parasitics $lane_spef -path $lane
  }
  report "parasitics: $lane_spef (each lane, by instance path)"
} else {
  read_parasitics $lane_spef
  report "parasitics: $lane_spef"
}

# Constraints
# The SDC propagates the clocks once the tree is built. The kit's SRAM has
# one typical view, and the lane's SDC derates it by 10% in place of 5%. The
# flat session does the same, so that it is not more optimistic than the
# lane's own sign-off.
set ::clock_tree_built 1
read_sdc $project_dir/constraints/$design.sdc
if {$design eq "kps_top"} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram_master]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$sram_master]
}
foreach clock [all_clocks] {
  if {![$clock is_propagated]} {
    fail "clock [get_full_name $clock] is not propagated"
  }
}
report "constraints: constraints/$design.sdc, clocks propagated"

# Annotation
# A driver without a net (the clock tree's dummy loads, unused outputs) is
# left out. Every other unannotated or partly annotated driver counts
# against its level, and each level may have FLAT_UNANNOTATED_LIMIT of them.
set unannotated_limit [setting FLAT_UNANNOTATED_LIMIT 10]
set annotation [capture { report_parasitic_annotation -report_unannotated }]
set levels [concat [list [expr {$design eq "kps_top" ? "top" : "lane"}]] $lanes]
foreach level $levels {
  dict set unannotated $level {}
}
set section ""
set listed {unannotated 0 partial 0}
set found {}
set dangling 0
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set section unannotated
    dict set found unannotated $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set section partial
    dict set found partial $count
  } elseif {[regexp {^ (\S.*)$} $line -> name] && $section ne ""} {
    dict incr listed $section
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      fail "annotation report names $name, which is no pin"
      continue
    }
    if {![$pin is_top_level_port] && [$pin net] eq "NULL"} {
      incr dangling
      continue
    }
    set name [get_full_name $pin]
    set level [lane_of $name]
    if {$level eq ""} {
      set level [lindex $levels 0]
    }
    dict lappend unannotated $level $name
  } elseif {[regexp {^  \S} $line] && $section eq "partial"} {
    continue
  } elseif {[string trim $line] ne ""} {
    fail "unparsed annotation line: $line"
  }
}
foreach section {unannotated partial} {
  if {![dict exists $found $section]} {
    fail "report_parasitic_annotation gave no $section count"
    finish
  } elseif {[dict get $found $section] != [dict get $listed $section]} {
    fail "report_parasitic_annotation counts [dict get $found $section] $section drivers but lists [dict get $listed $section]"
  }
}
report [format "annotation: %s unannotated and %s partly annotated drivers, %d of them without a net left out" \
  [dict get $found unannotated] [dict get $found partial] $dangling]
foreach level $levels {
  set names [dict get $unannotated $level]
  report [format "annotation %s: %d drivers not or partly annotated%s" $level [llength $names] \
    [expr {[llength $names] ? ", first [lrange [lsort $names] 0 4]" : ""}]]
  if {[llength $names] > $unannotated_limit} {
    fail "$level has [llength $names] drivers not or partly annotated, more than $unannotated_limit"
  }
}
