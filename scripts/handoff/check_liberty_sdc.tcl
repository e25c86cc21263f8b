# Timing view of one corner (CORNER, LIBERTY) against a hand-off SDC, in a wrapper of one instance

source [file dirname [info script]]/../../flow/common/platform.tcl

set design $::env(DESIGN)
set corner $::env(CORNER)
set out_dir $::env(OUT_DIR)
set constant_outputs $::env(CONSTANT_OUTPUTS)
file mkdir $out_dir
set report [open $::env(REPORT) w]
set failures 0

proc note {text} {
  global report
  puts $text
  puts $report $text
}

proc fail {text} {
  global failures
  incr failures
  note "FAIL $text"
}

proc finish {} {
  global failures report
  note "result: [expr {$failures ? "FAIL" : "PASS"}]"
  close $report
  exit [expr {$failures ? 1 : 0}]
}

# Any warning of a reader fails the check.
proc quiet {label command} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    if {[regexp {^(Warning|Error)} $line]} {
      fail "$label: $line"
    }
  }
  if {$status} {
    fail "$label: $message"
    finish
  }
}

proc read_text {path} {
  if {[catch {open $path} channel]} {
    fail $channel
    finish
  }
  set text [read $channel]
  close $channel
  return $text
}

note "design $design, corner $corner"
note "Liberty $::env(LIBERTY)"
note "SDC $::env(SDC)"

# Port declarations of the netlist
set ports {}
foreach line [split [read_text $::env(NETLIST)] \n] {
  if {[regexp {^\s*(wire|assign|endmodule)\M} $line]} {
    break
  }
  if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
    lappend ports [list $direction [string trim $range] $name]
  }
}
if {![llength $ports]} {
  fail "no port declarations in $::env(NETLIST)"
  finish
}

# Wrapper
set wrapper ${design}_wrapper
set verilog [open $out_dir/${wrapper}_$corner.v w]
puts $verilog "module $wrapper ([join [lmap port $ports {lindex $port 2}] {, }]);"
foreach port $ports {
  puts $verilog "  [join [lsearch -all -inline -not $port {}] { }];"
}
puts $verilog "  $design u_block ([join [lmap port $ports {format ".%s(%s)" [lindex $port 2] [lindex $port 2]}] {, }]);"
puts $verilog "endmodule"
close $verilog

# Views
# The kit's cells of the corner are read for the SDC's driving cells.
set tag [dict get {SS slow TT typical FF fast} $corner]
quiet "Liberty" {read_liberty $::env(LIBERTY)}
foreach file [cell_liberty_files $tag] {
  read_liberty $file
}
quiet "wrapper" {
  read_verilog $out_dir/${wrapper}_$corner.v
  link_design $wrapper
}

# Constraints
# The port budgets count from a register inside the block, which the
# wrapper does not hold, so each -reference_pin is dropped and the budgets
# count from the clock pin. Input slacks then come out larger and output
# slacks smaller, by that register's clock arrival.
set text [read_text $::env(SDC)]
set references [regsub -all { -reference_pin \[get_pins \{[^\}]*\}\]} $text {} text]
set designs [regsub -all -line {^current_design .*$} $text {} text]
foreach command {get_pins get_cells get_nets} {
  if {[string first $command $text] >= 0} {
    fail "the SDC names objects inside the block with $command"
  }
}
set channel [open $out_dir/${wrapper}_$corner.sdc w]
puts -nonewline $channel $text
close $channel
note "SDC: $references reference pins and $designs current_design dropped"
quiet "SDC" {read_sdc $out_dir/${wrapper}_$corner.sdc}

# Ports
proc slack_of {args} {
  set slacks {}
  foreach path_end [find_timing_paths {*}$args] {
    lappend slacks [$path_end slack]
  }
  return [lindex $slacks 0]
}

proc finite {slack} {
  expr {$slack ne "" && abs($slack) < 1e-6}
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set counts [dict create]
set worst [dict create]
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set pin [get_pins u_block/$name]
  if {$name in $clock_ports} {
    dict incr counts "clock"
    continue
  }
  set value [sta::pin_sim_logic_value $pin]
  if {$value in {0 1}} {
    dict incr counts "held at $value by the SDC"
    continue
  }
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set setup [slack_of $side $port -path_delay max]
  set hold [slack_of $side $port -path_delay min]
  set timed [list]
  foreach {check slack} [list setup $setup hold $hold] {
    if {[finite $slack]} {
      lappend timed $check
      set key "$direction $check"
      if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $slack $name]
      }
    }
  }
  if {$name in $constant_outputs} {
    if {[llength $timed]} {
      fail "$name is listed as a constant output but has a $timed slack"
    } else {
      dict incr counts "output constant, untimed"
    }
    continue
  }
  if {![llength $timed]} {
    fail "$direction $name is unconstrained"
    dict incr counts "$direction unconstrained"
    continue
  }
  dict incr counts "$direction [join $timed { and }]"
}
dict for {key count} $counts {
  note [format "ports %-30s %4d" $key $count]
}
foreach name $constant_outputs {
  if {![llength [get_ports -quiet $name]]} {
    fail "$name is listed as a constant output but is no port"
  }
}

# Worst slacks
foreach key {{input setup} {input hold} {output setup} {output hold}} {
  if {[dict exists $worst $key]} {
    lassign [dict get $worst $key] slack name
    note [format "%-12s worst slack %8.1f ps at %s" $key [expr {$slack * 1e12}] $name]
  } else {
    fail "no $key slack"
  }
}
foreach {check side} {setup max hold min} {
  set slack [sta::worst_slack_cmd $side]
  if {![finite $slack]} {
    fail "$check worst slack is not finite"
  } else {
    note [format "%-12s worst slack %8.1f ps" $check [expr {$slack * 1e12}]]
  }
}
report_checks -path_delay min_max -digits 1
finish
