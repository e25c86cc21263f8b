# kps_top clock tree, lane clock trunk and timing repair at both corners

source [file dirname [info script]]/../common/setup.tcl
source $flow_dir/kps_top/setup.tcl
source $platform_dir/liberty_suppressions.tcl
set_thread_count 6

# Lane tree
# The lane's mean register clock arrival after its clock pin, measured at SS
# and FF on its final layout behind a column buffer (lane_latency.tcl). The
# balance below sets the lane pins this much ahead of the top's flops.
set lane_latency {}
foreach {corner tag} {slow SS fast FF} {
  set file_name $build_dir/lane_latency_$tag.txt
  if {![file exists $file_name]} {
    error "cts: the lane's latency at $tag is missing ($file_name)"
  }
  set channel [open $file_name]
  set value [string trim [read $channel]]
  close $channel
  if {![string is double -strict $value] || $value <= 0.0} {
    error "cts: can't read the lane's latency at $tag from $file_name"
  }
  dict set lane_latency $corner $value
}
puts "lane latency: [dict get $lane_latency slow] ps (SS), [dict get $lane_latency fast] ps (FF)"

# Views at the slow and fast corners
define_corners slow fast
foreach corner {slow fast} {
  set lane_view $project_dir/build/$lane_master/${lane_master}_$corner.lib
  foreach file [concat [cell_liberty_files $corner] [list $sram_liberty $lane_view]] {
    read_liberty -corner $corner $file
  }
}
load_stage place
read_constraints
set_parasitic_estimates
dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $lane_master} {
    lappend lanes $inst
  }
}

# Tree queries
# Arrivals are in ps, midway between early and late, as the helper that the
# SDC sources counts them for the port budgets.
proc clock_arrival {pin_name corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise 1]
  return [expr {[dict get $times clk $corner] * 1e12}]
}

proc flop_arrivals {corner} {
  lassign [::clock_arrival::measure clk] name pins means
  set arrivals {}
  dict for {pin corners} $pins {
    dict set arrivals [sta::sta_to_db_pin $pin] [expr {[dict get $corners $corner] * 1e12}]
  }
  return $arrivals
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc flop_mean {corner} {
  estimate_parasitics -placement
  return [mean [dict values [flop_arrivals $corner]]]
}

proc lane_arrivals {corner} {
  global lanes
  estimate_parasitics -placement
  set arrivals {}
  foreach lane $lanes {
    lappend arrivals [clock_arrival [$lane getName]/clk $corner]
  }
  return $arrivals
}

proc iterm_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# A buffer in front of the given input pins, placed at x, y in um. It
# returns the new buffer's input, since insert_buffer numbers the name.
# Chains are laid out along a row at chain_pitch, because legalizing a pile
# of them at one spot spread them with wires, 11 ps later at SS.
set chain_pitch 0.54
proc add_clock_delay {pins x y name} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $pins] -location [list $x $y] \
    -buffer_name $name
  set iterm [sta::sta_to_db_pin [lindex [get_pins $pins] 0]]
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [[$other getInst] getName]/A
    }
  }
}

# Register tree
# The tree builder would put the lanes on a macro tree of its own, clocked
# well apart from the flops. Their clock pins leave the net while the flops'
# tree is built and get a trunk of their own after.
foreach lane $lanes {
  [$lane findITerm clk] disconnect
}

# Ingress port registers
# Their input budgets count from the register nearest the mean arrival,
# with the 5% derates on both clock paths and no common path to credit, so
# at the mean they would need some 30 ps of delay cells on every D pin at
# FF. They leave the net too and get a tree of their own, padded to sit
# port_lead ahead of the mean at FF. Its chain of small buffers slows more
# at SS than the tree does, which puts them near the mean there.
set port_lead 25.0
set port_flops {}
set port_nets {}
foreach port [$block getBTerms] {
  if {[string match in_t* [$port getName]]} {
    lappend port_nets [$port getNet]
  }
}
for {set level 0} {$level < 4 && [llength $port_nets]} {incr level} {
  set next_nets {}
  foreach net $port_nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal]} {
        continue
      } elseif {[string match {*DFF*} $master] || [string match {SDF*} $master]} {
        set clock_pin [$inst findITerm CLK]
        if {[$clock_pin getNet] eq $port_net} {
          $clock_pin disconnect
          lappend port_flops $inst
        }
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        lappend next_nets [[$inst findITerm Y] getNet]
      }
    }
  }
  set port_nets $next_nets
}
puts "ingress port registers: [llength $port_flops]"

# Clock gates at their registers
# The framer's and the dealer's gates each clock some 300 flops in the west
# column and some 50 in the east one, and global placement put them at the
# spine's centre. The tree builder then clocked both gates 150 ps before the
# others and padded the rest of the tree to match. Such a gate is cloned
# once for each third of the die that holds four or more of its registers,
# and every gate is placed at the centre of its largest group.
set die_width [[$block getDieArea] dx]
set clone_count 0
proc centre_of {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set thirds {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      dict lappend thirds [expr {min(2, 3 * [$box xMin] / $die_width)}] $iterm
    }
  }
  if {![dict size $thirds]} {
    continue
  }
  set largest ""
  dict for {third iterms} $thirds {
    if {$largest eq "" || [llength $iterms] > [llength [dict get $thirds $largest]]} {
      set largest $third
    }
  }
  $inst setLocation {*}[centre_of [dict get $thirds $largest]]
  dict for {third iterms} $thirds {
    if {$third == $largest || [llength $iterms] < 4} {
      continue
    }
    set clone [odb::dbInst_create $block [$inst getMaster] clock_gate_clone_$clone_count]
    set net [odb::dbNet_create $block clock_gate_clone_${clone_count}_clk]
    $net setSigType CLOCK
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$clone findITerm GCLK] connect $net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    $clone setLocation {*}[centre_of $iterms]
    $clone setPlacementStatus PLACED
    incr clone_count
  }
}
puts "clock gates: $clone_count clones"
detailed_placement

clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L -repair_clock_nets
set_propagated_clock [all_clocks]

# Tree as built
# The builder pads the ungated registers' tree with delay buffers to meet
# the trees behind the clock gates. Their means show where the latency is.
proc tree_report {label} {
  global block
  estimate_parasitics -placement
  set arrivals [flop_arrivals slow]
  set gated {}
  set ungated {}
  dict for {iterm arrival} $arrivals {
    if {[gate_above $iterm] ne ""} {
      lappend gated $arrival
    } else {
      lappend ungated $arrival
    }
  }
  set gate_pins {}
  set delay_buffers 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend gate_pins [clock_arrival [$inst getName]/CLK slow]
    } elseif {[string match delaybuf_* [$inst getName]]} {
      incr delay_buffers
    }
  }
  puts [format "clock tree %s: %d delay buffers; at SS, %d gated registers' mean %.1f ps, %d ungated %.1f ps, %d gates' clock pins %.1f ps, all %.1f to %.1f ps" \
    $label $delay_buffers [llength $gated] [mean $gated] [llength $ungated] [mean $ungated] \
    [llength $gate_pins] [mean $gate_pins] [tcl::mathfunc::min {*}[dict values $arrivals]] \
    [tcl::mathfunc::max {*}[dict values $arrivals]]]
}

# Long leaves
# A few leaves, mostly under the cloned gates, spread their registers over
# 30 to 60 um and gave up to 112 ps of slew at the clock pins, against 60 ps
# at TT. Their driver is cloned, so each half of the registers has its own
# buffer at its centre and no level is added. Smaller clusters in the tree
# builder made the whole tree 40 ps slower. Every other leaf buffer moves to
# the centre of its registers, with the dummy load that the tree builder may
# hang on it: some were left up to 101 um away, which put 69 ps of wire at
# SS on a spine slice's leaf.
# A half can still hold a register far from the rest: one dealer register
# sat 65 um from the clone above its four neighbours and read 62.3 ps of
# slew at TT after routing. So each half wider than the limit is split
# again at the largest gap along its longer side, and each group has a
# buffer at its own centre.
set leaf_clones 0
set leaf_moves 0
set leaf_splits 0
set leaf_span_limit [expr {30 * $dbu}]
proc leaf_span {loads} {
  set xs [lmap iterm $loads {[$iterm getBBox] xMin}]
  set ys [lmap iterm $loads {[$iterm getBBox] yMin}]
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}
proc clone_leaf {buffer loads} {
  global block leaf_clones
  set clone [odb::dbInst_create $block [$buffer getMaster] clock_leaf_clone_$leaf_clones]
  set clone_net [odb::dbNet_create $block clock_leaf_clone_${leaf_clones}_clk]
  $clone_net setSigType CLOCK
  [$clone findITerm A] connect [[$buffer findITerm A] getNet]
  [$clone findITerm Y] connect $clone_net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $clone_net
  }
  $clone setPlacementStatus PLACED
  incr leaf_clones
  return $clone
}
proc place_leaf {buffer loads} {
  global leaf_span_limit leaf_splits
  lassign [leaf_span $loads] width height
  if {[llength $loads] < 2 || $width + $height <= $leaf_span_limit} {
    $buffer setLocation {*}[centre_of $loads]
    return
  }
  set axis [expr {$width > $height ? 0 : 1}]
  set ordered [lsort -integer -index 0 [lmap iterm $loads {
    list [lindex [centre_of [list $iterm]] $axis] $iterm
  }]]
  set cut 1
  set widest -1
  for {set i 1} {$i < [llength $ordered]} {incr i} {
    set gap [expr {[lindex $ordered $i 0] - [lindex $ordered $i-1 0]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  set lower [lmap item [lrange $ordered 0 $cut-1] {lindex $item 1}]
  set upper [lmap item [lrange $ordered $cut end] {lindex $item 1}]
  if {[llength $lower] >= [llength $upper]} {
    set kept $lower
    set moved $upper
  } else {
    set kept $upper
    set moved $lower
  }
  set clone [clone_leaf $buffer $moved]
  incr leaf_splits
  place_leaf $buffer $kept
  place_leaf $clone $moved
}
foreach net [$block getNets] {
  set driver NULL
  set loads {}
  set dummies {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[string match clkload* [[$iterm getInst] getName]]} {
      lappend dummies [$iterm getInst]
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq "NULL" || [llength $loads] < 4
      || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm $loads {
    if {[[$iterm getMTerm] getName] ne "CLK"
        || ![regexp {^S?DFF|^SDF} [[[$iterm getInst] getMaster] getName]]} {
      break
    }
    lappend xs [[$iterm getBBox] xMin]
    lappend ys [[$iterm getBBox] yMin]
  }
  if {[llength $xs] != [llength $loads]} {
    continue
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  foreach dummy $dummies {
    $dummy setLocation {*}[centre_of $loads]
  }
  if {$width + $height <= 30 * $dbu} {
    [$driver getInst] setLocation {*}[centre_of $loads]
    incr leaf_moves
    continue
  }
  set axis [expr {$width > $height ? 0 : 1}]
  set ordered [lsort -integer -index 0 [lmap iterm $loads {
    list [lindex [centre_of [list $iterm]] $axis] $iterm
  }]]
  set half [expr {[llength $ordered] / 2}]
  set first [lmap item [lrange $ordered 0 $half-1] {lindex $item 1}]
  set second [lmap item [lrange $ordered $half end] {lindex $item 1}]
  set buffer [$driver getInst]
  set clone [clone_leaf $buffer $second]
  place_leaf $buffer $first
  place_leaf $clone $second
}
puts "clock leaves: $leaf_clones clones, $leaf_splits of them for far registers, $leaf_moves centred"
# The farthest register from the buffer that clocks it
set reach 0
set reach_pin ""
foreach inst [$block getInsts] {
  if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  lassign [centre_of [list $output]] x y
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
        && ![[[$iterm getInst] getMaster] isBlock]} {
      lassign [centre_of [list $iterm]] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$distance > $reach} {
        set reach $distance
        set reach_pin "[[$iterm getInst] getName]/CLK"
      }
    }
  }
}
puts [format "clock leaves: farthest register %.1f um from its buffer, %s" \
  [expr {double($reach) / $dbu}] $reach_pin]
detailed_placement

# Root next to the clock pin
set pin_box [$clock_port getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set tree_roots {}
foreach iterm [$port_net getITerms] {
  [$iterm getInst] setLocation [expr {$pin_x + 3 * $dbu}] [expr {$pin_y - 3 * $dbu}]
  lappend tree_roots [iterm_name $iterm]
}

# Early branches
# Each gate and each leaf buffer of the ungated tree is a branch. A branch
# whose registers' mean lies more than 12 ps before the flops' mean gets a
# buffer in front of its clock pin. Late branches are left alone: moving
# the leaves of the ungated tree that came out more than 20 ps late one
# level up loaded the nets above them and made the latest register 5 ps
# later.
proc gate_above {iterm} {
  for {set level 0} {$level < 20} {incr level} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return $driver
    }
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

tree_report "as built"
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set arrivals [flop_arrivals slow]
  set all_mean [mean [dict values $arrivals]]
  set branches {}
  dict for {iterm arrival} $arrivals {
    set gate [gate_above $iterm]
    if {$gate ne ""} {
      dict lappend branches [$gate getName]/CLK $arrival
    } elseif {[driver_of [$iterm getNet]] ne ""} {
      dict lappend branches [[driver_of [$iterm getNet]] getName]/A $arrival
    }
  }
  set padded 0
  dict for {pin values} $branches {
    set name [file dirname $pin]
    set inst [$block findInst $name]
    if {[mean $values] < $all_mean - 12.0} {
      set location [$inst getLocation]
      add_clock_delay $pin [microns [lindex $location 0]] [microns [lindex $location 1]] \
        clock_branch_delay_${round}_$padded
      incr padded
    }
  }

  puts [format "clock balance: flops' mean %.1f ps, %d early branches padded" $all_mean $padded]
  detailed_placement
  if {!$padded} {
    break
  }
}

# Lane trunk
# A root beside the clock pin, one repeater halfway along the spine, a
# centre buffer on the middle column and one buffer between each column's
# two lane pins. The middle column is padded below to meet the outer ones.
set lane_columns {}
foreach lane $lanes {
  set box [[$lane findITerm clk] getBBox]
  dict lappend lane_columns [expr {([$box xMin] + [$box xMax]) / 2}] $lane
}
set column_xs [lsort -integer [dict keys $lane_columns]]
set middle_x [lindex $column_xs [expr {[llength $column_xs] / 2}]]
set spine_y 0
foreach lane $lanes {
  set box [[$lane findITerm clk] getBBox]
  set spine_y [expr {$spine_y + ([$box yMin] + [$box yMax]) / 2}]
}
set spine_y [expr {$spine_y / [llength $lanes]}]

# Each buffer drives a net of its own name with _clk appended, since a SPEF
# reader takes a net named as an instance for that instance's pin.
proc place_buffer {name master x y} {
  global db block
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

set lane_root [place_buffer lane_clock_root BUFx12f_ASAP7_75t_L [expr {$pin_x + 3 * $dbu}] \
  [expr {$pin_y + 3 * $dbu}]]
set repeater [place_buffer lane_clock_repeater BUFx12f_ASAP7_75t_L \
  [expr {($pin_x + $middle_x) / 2}] $spine_y]
set centre [place_buffer lane_clock_centre BUFx12f_ASAP7_75t_L $middle_x $spine_y]
[$repeater findITerm A] connect [$block findNet lane_clock_root_clk]
[$centre findITerm A] connect [$block findNet lane_clock_repeater_clk]
set column_buffers {}
foreach x $column_xs {
  set column [place_buffer lane_clock_column_[lsearch $column_xs $x] BUFx8_ASAP7_75t_L $x $spine_y]
  [$column findITerm A] connect [$block findNet lane_clock_centre_clk]
  foreach lane [dict get $lane_columns $x] {
    [$lane findITerm clk] connect [[$column findITerm Y] getNet]
  }
  dict set column_buffers $x $column
}
[$lane_root findITerm A] connect $port_net
detailed_placement

# Middle column padding
proc column_mean {x corner} {
  global lane_columns
  set values {}
  foreach lane [dict get $lane_columns $x] {
    lappend values [clock_arrival [$lane getName]/clk $corner]
  }
  return [mean $values]
}

set outer_xs [lsearch -all -inline -not -exact $column_xs $middle_x]
set middle_input lane_clock_column_[lsearch $column_xs $middle_x]/A
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set outer_mean [mean [lmap x $outer_xs {column_mean $x slow}]]
  set lead [expr {$outer_mean - [column_mean $middle_x slow]}]
  puts [format "clock balance: middle lanes %.1f ps before the outer ones" $lead]
  if {$lead < 10.0} {
    break
  }
  set middle_input [add_clock_delay $middle_input [microns $middle_x] [microns $spine_y] \
    lane_clock_middle_delay_$round]
  detailed_placement
}

# Flop delay
# Whichever comes out earlier, the flops' tree or the lanes' two trees in
# series, waits at its root for the other. One buffer is measured first,
# and the rest of the chain is sized from it.
set flop_natural [flop_mean slow]
set lane_natural [expr {[mean [lane_arrivals slow]] + [dict get $lane_latency slow]}]
set flop_target [expr {max($flop_natural, $lane_natural)}]
puts [format "clock balance: flops' mean %.1f ps, lanes' %.1f ps" $flop_natural $lane_natural]
set delay_x [expr {[microns $pin_x] + 4.0}]
set delay_y [expr {[microns $pin_y] + 1.0}]
set before $flop_natural
set step 20.0
if {$before < $flop_target - 10.0} {
  set tree_input [add_clock_delay $tree_roots $delay_x $delay_y flop_clock_delay_0]
  set after [flop_mean slow]
  set step [expr {$after - $before}]
  set count [expr {max(0, int(round(($flop_target - $after) / $step)))}]
  for {set index 1} {$index <= $count} {incr index} {
    set tree_input [add_clock_delay $tree_input [expr {$delay_x + $index * $chain_pitch}] $delay_y \
      flop_clock_delay_$index]
  }
  detailed_placement
}
puts [format "clock balance: flops' mean %.1f ps" [flop_mean slow]]

# Lane delay
# Buffers go in front of the lane root while one more stays within 5 ps of
# the target. With the lane pins at 270 ps the flat insertion delay was
# 590 ps against its limit of 595, so the lanes may come out early but never
# late. Each count is judged after legalization, which moved the chain by up
# to 10 ps, and the first buffer is taken to add 27 ps as it did at SS.
set lane_target [expr {$flop_target - [dict get $lane_latency slow]}]
set lane_input lane_clock_root/A
set lane_step 27.0
set lane_x [expr {[microns $pin_x] + 4.0}]
set lane_y [expr {[microns $pin_y] + 4.0}]
for {set round 0} {$round < 30} {incr round} {
  detailed_placement
  set lane_mean [mean [lane_arrivals slow]]
  puts [format "clock balance: lane pins' mean %.1f ps" $lane_mean]
  if {$round > 0} {
    set lane_step [expr {$lane_mean - $lane_before}]
  }
  if {$lane_mean + $lane_step > $lane_target + 5.0} {
    break
  }
  set lane_before $lane_mean
  set lane_input [add_clock_delay $lane_input [expr {$lane_x + $round * $chain_pitch}] $lane_y \
    lane_clock_delay_$round]
}
detailed_placement

tree_report "balanced"

# Ingress port tree
# Leaves of at most 24 registers in order along the west column, a branch
# buffer for each half and a root beside the clock pin.
proc lower_flop {first second} {
  return [expr {[lindex [$first getLocation] 1] - [lindex [$second getLocation] 1]}]
}
set port_flops [lsort -command lower_flop $port_flops]
set port_root [place_buffer port_clock_root BUFx12f_ASAP7_75t_L [expr {$pin_x + 3 * $dbu}] \
  [expr {$pin_y - 6 * $dbu}]]
set half [expr {([llength $port_flops] + 1) / 2}]
set leaf_count 0
foreach side {0 1} flops [list [lrange $port_flops 0 $half-1] [lrange $port_flops $half end]] {
  set clock_pins [lmap flop $flops {$flop findITerm CLK}]
  set branch [place_buffer port_clock_branch_$side BUFx12f_ASAP7_75t_L {*}[centre_of $clock_pins]]
  [$branch findITerm A] connect [[$port_root findITerm Y] getNet]
  for {set first 0} {$first < [llength $flops]} {incr first 24} {
    set leaf_pins [lrange $clock_pins $first [expr {$first + 23}]]
    set leaf [place_buffer port_clock_leaf_$leaf_count BUFx8_ASAP7_75t_L {*}[centre_of $leaf_pins]]
    [$leaf findITerm A] connect [[$branch findITerm Y] getNet]
    foreach clock_pin $leaf_pins {
      $clock_pin connect [[$leaf findITerm Y] getNet]
    }
    incr leaf_count
  }
}
[$port_root findITerm A] connect $port_net
detailed_placement

# Port tree delay
# One buffer is measured at FF and the chain is sized from it, then
# trimmed to within half a buffer of the target.
proc port_offset {corner} {
  global port_flops
  estimate_parasitics -placement
  set arrivals [flop_arrivals $corner]
  set ports [lmap flop $port_flops {dict get $arrivals [$flop findITerm CLK]}]
  return [expr {[mean $ports] - [mean [dict values $arrivals]]}]
}

set port_x [expr {[microns $pin_x] + 4.0}]
set port_y [expr {[microns $pin_y] - 4.0}]
set before [port_offset fast]
set port_input [add_clock_delay port_clock_root/A $port_x $port_y port_clock_delay_0]
set after [port_offset fast]
set port_step [expr {$after - $before}]
set count [expr {max(0, int(round((-$port_lead - $after) / $port_step)))}]
for {set index 1} {$index <= $count} {incr index} {
  set port_input [add_clock_delay $port_input [expr {$port_x + $index * $chain_pitch}] $port_y \
    port_clock_delay_$index]
}
for {set round 0} {$round < 4} {incr round} {
  set offset [port_offset fast]
  puts [format "clock balance: ingress port registers %.1f ps from the mean at FF" $offset]
  if {$offset >= -$port_lead - 0.5 * $port_step} {
    break
  }
  incr index
  set port_input [add_clock_delay $port_input [expr {$port_x + $index * $chain_pitch}] $port_y \
    port_clock_delay_$index]
}
detailed_placement
puts [format "clock balance: ingress port registers %.1f ps from the mean at SS" [port_offset slow]]

# Clock report
# The flat figure at a lane adds the lane's own mean latency to its pin.
proc report_clock_arrivals {file_name corner} {
  global lanes lane_latency
  set values [lsort -real [dict values [flop_arrivals $corner]]]
  set lines [list [format "%s flops %d: min %.1f mean %.1f max %.1f spread %.1f ps" \
    $corner [llength $values] [lindex $values 0] [mean $values] [lindex $values end] \
    [expr {[lindex $values end] - [lindex $values 0]}]]]
  set pins [lane_arrivals $corner]
  foreach lane $lanes arrival $pins {
    lappend lines [format "%s lane %s: pin %.1f ps, lane flops' mean %.1f ps" $corner \
      [$lane getName] $arrival [expr {$arrival + [dict get $lane_latency $corner]}]]
  }
  lappend lines [format "%s lane pins: mean %.1f spread %.1f ps" $corner [mean $pins] \
    [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}]]
  lappend lines [format "%s ingress port registers: %.1f ps from the flops' mean" $corner \
    [port_offset $corner]]
  set channel [open $file_name a]
  foreach line $lines {
    puts $line
    puts $channel $line
  }
  close $channel
}

proc report_corners {stage} {
  global build_dir
  set channel [open $build_dir/$stage.rpt a]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
      set line [format "%s %s: worst slack %.1f ps, total negative slack %.1f ps" $corner \
        [dict get {max setup min hold} $side] \
        [expr {[sta::worst_slack_scene $scene $side] * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
      puts $line
      puts $channel $line
    }
  }
  close $channel
}

file delete $build_dir/cts_tree_clock.rpt
report_clock_arrivals $build_dir/cts_tree_clock.rpt slow
report_clock_arrivals $build_dir/cts_tree_clock.rpt fast

# Scan chains by clock leaf
# The chains were stitched by location at global placement, before any
# tree, so each band ran through the leaves of many clock branches in turn,
# and each step from a register to a later-clocked neighbour was a hold
# miss at FF. With every register on its leaf now, the top's flops are cut
# into the same chains again by leaf: leaves in order of their centres from
# south to north, cut into chains of equal count, each chain's leaves from
# west to east and each leaf's registers from west to east. A chain then
# crosses from one leaf to another only where its order moves on to the
# next leaf. The lanes' chains and the ports of every chain stay as they are.
# On main's placement of 2026-12-24, applied to the database saved before
# hold repair, this took the scan inputs that missed hold at FF from 2,574
# to 262. The chains' report is written again for the scan shift check.
proc chain_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc remove_dead_scan_buffers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads} {
      return
    }
    set driver [chain_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return
    }
    set inst [$driver getInst]
    set next_net [[$inst findITerm A] getNet]
    # Through the timer, so that the parasitic estimates follow (EST-0104)
    delete_instance [get_cells [$inst getName]]
    delete_net [get_nets [$net getName]]
    incr ::scan_dead_buffers
    set net $next_net
  }
}
set scan_dead_buffers 0
proc reorder_scan_chains {report_file} {
  global block lanes lane_chains scan_chains scan_chain_limit
  set offset [expr {$lane_chains * [llength $lanes]}]
  set leaves {}
  set flop_count 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    incr flop_count
  }
  set ordered {}
  dict for {leaf flops} $leaves {
    lassign [centre_of [lmap flop $flops {$flop findITerm CLK}]] x y
    lappend ordered [list $y $x $flops]
  }
  set flat {}
  foreach entry [lsort -integer -index 0 $ordered] {
    lassign $entry y x flops
    set group [lsort -integer -index 0 [lmap flop $flops {
      list [lindex [centre_of [list [$flop findITerm CLK]]] 0] $flop
    }]]
    foreach item $group {
      lappend flat [list $x [lindex $item 1]]
    }
  }
  set old_nets {}
  set chains {}
  set crossings 0
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $flop_count / $scan_chains}]
    set last [expr {($chain + 1) * $flop_count / $scan_chains - 1}]
    # lsort is stable: by leaf centre, keeping each leaf's own west-to-east order.
    set members [lmap item [lsort -integer -index 0 [lrange $flat $first $last]] {lindex $item 1}]
    if {[llength $members] > $scan_chain_limit} {
      error "scan: chain $chain would hold [llength $members] flops, over $scan_chain_limit"
    }
    set bit [expr {$offset + $chain}]
    set source_net [[$block findBTerm "scan_in\[$bit\]"] getNet]
    set previous ""
    foreach inst $members {
      set scan_data [$inst findITerm SI]
      lappend old_nets [[$scan_data getNet] getName]
      $scan_data disconnect
      $scan_data connect $source_net
      if {$previous ne "" && [[$previous findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
        incr crossings
      }
      set source_net [[$inst findITerm QN] getNet]
      if {$source_net eq "NULL"} {
        set source_net [odb::dbNet_create $block "scan_chain_${bit}_[$inst getName]"]
        [$inst findITerm QN] connect $source_net
      }
      set previous $inst
    }
    set buffer [$block findInst scan_out_buffer_$bit]
    if {$buffer eq "NULL"} {
      error "scan: scan_out_buffer_$bit is missing"
    }
    set buffer_input [$buffer findITerm A]
    lappend old_nets [[$buffer_input getNet] getName]
    $buffer_input disconnect
    $buffer_input connect $source_net
    $buffer setLocation {*}[centre_of [list [$previous findITerm QN]]]
    lappend chains $members
  }
  foreach name [lsort -unique $old_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      remove_dead_scan_buffers $net
    }
  }
  set channel [open $report_file w]
  set index 0
  foreach chain $chains {
    puts $channel "chain $index flops [llength $chain] first [[lindex $chain 0] getName] last [[lindex $chain end] getName]"
    incr index
  }
  close $channel
  puts "scan: $flop_count flops in $scan_chains chains by clock leaf, [dict size $leaves] leaves, $crossings steps between leaves, $::scan_dead_buffers buffers left without loads removed"
}
reorder_scan_chains $build_dir/scan_chains.rpt
detailed_placement
# The resizer's commands below stop on edits that the estimates have not
# seen (EST-0104).
estimate_parasitics -placement

# Ports
# Every switching port gets a buffer of its own. scan_en is held by case
# analysis in both modes, so buffer_ports and repair_design pass it by: it
# gets its port buffer by hand and its tree with the case analysis lifted.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
set scan_enable_pin [$block findBTerm scan_en]
set pin_box [$scan_enable_pin getBBox]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [[$scan_enable_pin getNet] getName]] \
  -location [list [microns [$pin_box xMax]] [microns [$pin_box yMin]]] \
  -buffer_name scan_enable_input
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
detailed_placement

# Repair
# The SDC is read again now that the tree exists, so that the port budgets
# count from the register nearest the mean arrival at each corner.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
file delete $build_dir/cts_tree.rpt
report_corners cts_tree
repair_timing -setup -setup_margin 10 -skip_pin_swap

# Hold
# The kit's delay cells are barred by the platform's *xp* pattern, and hold
# repair gets them back.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 5 -max_buffer_percent 20

set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect

# Lane trunk rule
# On a routed top the branch from the centre buffer to the west lane column
# came out 30 ps later than its twin to the east, where the wire estimate
# here had the lane pins within 3 ps. The trunk's nets get twice the
# spacing on the clock layers, so that their delay depends less on the
# neighbours that the router gives each one. The column nets keep the
# default rule: they reach the lane clock pins among the lanes' dense signal
# pins, where a wider rule overflowed global routing until the router
# dropped it net by net. The width stays at the minimum, because no double
# width is legal in the kit: M4 and M5 allow only rectangles, where wide
# wires left 21 Rect Only markers that the detailed router carried on, and
# the width tables of M6 and M7 skip from 1 to 5 times the minimum, where the
# sign-off's DRC found M6.W.3 at the centre of the trunk.
set trunk_widths {}
set trunk_spacings {}
foreach name {M4 M5 M6 M7} {
  set layer [[$db getTech] findLayer $name]
  lappend trunk_widths $name [expr {[$layer getWidth] / double($dbu)}]
  lappend trunk_spacings $name [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name lane_trunk -width $trunk_widths -spacing $trunk_spacings
set trunk_nets 0
foreach inst [$block getInsts] {
  if {[string match lane_clock_* [$inst getName]] && ![string match lane_clock_column_* [$inst getName]]} {
    assign_ndr -ndr lane_trunk -net [[[$inst findITerm Y] getNet] getName]
    incr trunk_nets
  }
}
puts "lane trunk: $trunk_nets nets on twice the spacing"

estimate_parasitics -placement
file delete $build_dir/cts.rpt
report_stage cts
report_corners cts
file delete $build_dir/cts_clock.rpt
report_clock_arrivals $build_dir/cts_clock.rpt slow
report_clock_arrivals $build_dir/cts_clock.rpt fast
save_stage cts
