# Flat clock insertion delay and skew at every flop and SRAM clock pin

source [file dirname [info script]]/flat_design.tcl

set insertion_limit [setting FLAT_INSERTION_LIMIT 595]
set skew_limit [setting FLAT_SKEW_LIMIT 100]
set clock_name clk

# Arrival of the rising clock edge at a sink, late and early, in ps. Both
# carry the SDC's 5% derates and the delay of its driving cell at the clock
# port. Insertion and skew are judged on the late arrivals, and the midway
# figure is the one that the clock budget uses.
proc sink_arrival {pin side} {
  global clock_name
  set arrival ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "^\\S+ \\S+ \\^$side $clock_name \\^ \\(clock prop\\)" [$path tag]]} {
      set time [expr {[$path arrival] * 1e12}]
      if {$arrival eq "" || ($side eq "max" ? $time > $arrival : $time < $arrival)} {
        set arrival $time
      }
    }
  }
  $paths finish
  return $arrival
}

# Sinks by group
# The arrivals are searched first, because the path iterator reads only
# what the last search left, and the flat session's derates cleared that.
sta::worst_slack_cmd max
set top_group [expr {$design eq "kps_top" ? "top" : "lane"}]
set groups {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set level [lane_of $name]
  if {$level eq ""} {
    set level $top_group
  }
  set kind [expr {[get_property [get_cells -of_objects $pin] ref_name] eq $sram_master ? "SRAMs" : "flops"}]
  set late [sink_arrival $pin max]
  set early [sink_arrival $pin min]
  if {$late eq "" || $early eq ""} {
    lappend unclocked $name
    continue
  }
  dict lappend groups "$level $kind" [list $late [expr {($late + $early) / 2}] $name]
}
if {[llength $unclocked]} {
  fail "[llength $unclocked] sinks have no propagated arrival of $clock_name: [lrange $unclocked 0 4]"
}
if {![dict size $groups]} {
  fail "no clock sinks found"
  finish
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Groups
report [format "%-24s %6s %8s %8s %8s %13s" group sinks min mean max "midway mean"]
set all {}
foreach group [lsort -dictionary [dict keys $groups]] {
  set sinks [lsort -real -index 0 [dict get $groups $group]]
  set late [lmap sink $sinks {lindex $sink 0}]
  set midway [lmap sink $sinks {lindex $sink 1}]
  report [format "%-24s %6d %8.1f %8.1f %8.1f %13.1f" $group [llength $sinks] [lindex $late 0] \
    [mean $late] [lindex $late end] [mean $midway]]
  lappend all {*}$sinks
}

# Insertion and skew over every sink
set all [lsort -real -index 0 $all]
set earliest [lindex $all 0]
set latest [lindex $all end]
set insertion [lindex $latest 0]
set skew [expr {$insertion - [lindex $earliest 0]}]
set midway [lsort -real [lmap sink $all {lindex $sink 1}]]
report [format "insertion: %.1f ps at %s, limit %s ps" $insertion [lindex $latest 2] $insertion_limit]
report [format "skew: %.1f ps, earliest sink %.1f ps at %s, limit %s ps" $skew [lindex $earliest 0] \
  [lindex $earliest 2] $skew_limit]
report [format "midway: %.1f to %.1f ps, spread %.1f ps" [lindex $midway 0] [lindex $midway end] \
  [expr {[lindex $midway end] - [lindex $midway 0]}]]
if {$insertion > $insertion_limit} {
  fail [format "insertion %.1f ps is above %s ps" $insertion $insertion_limit]
}
if {$skew > $skew_limit} {
  fail [format "skew %.1f ps is above %s ps" $skew $skew_limit]
}
finish
