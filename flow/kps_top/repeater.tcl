# Halfway repeaters on long two-pin nets, for the top's ECO stages
#
# A long two-pin net behind a buffer can read over the kit's slew limit
# where its wire alone sets the slew, so a stronger driver does not help.
# A copy of the driving buffer halfway along takes the load over on a net
# of its own, and each half carries half the wire.

# The driving buffer, the one load and the Manhattan distance between them
# in um, for a signal net of one buffer output and one cell input; an empty
# list for any other net.
proc two_pin_buffer_net {net} {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"
      || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
    return {}
  }
  set driver ""
  set load ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      set load $iterm
    }
  }
  if {$driver eq "" || $load eq ""} {
    return {}
  }
  set inst [$driver getInst]
  if {![regexp {^BUF} [[$inst getMaster] getName]] || [[[$load getInst] getMaster] isBlock]} {
    return {}
  }
  set dbu [[$net getBlock] getDbUnitsPerMicron]
  lassign [$inst getLocation] dx dy
  lassign [[$load getInst] getLocation] lx ly
  return [list $inst $load [expr {double(abs($lx - $dx) + abs($ly - $dy)) / $dbu}]]
}

# Puts a copy of driver halfway to load_iterm, named name, and moves the load
# onto the copy's output. Returns the copy and both nets.
proc add_halfway_repeater {driver load_iterm name} {
  set block [$driver getBlock]
  set net [$load_iterm getNet]
  set repeater [odb::dbInst_create $block [$driver getMaster] $name]
  set repeater_net [odb::dbNet_create $block ${name}_net]
  [$repeater findITerm A] connect $net
  $load_iterm disconnect
  $load_iterm connect $repeater_net
  [$repeater findITerm Y] connect $repeater_net
  lassign [$driver getLocation] dx dy
  lassign [[$load_iterm getInst] getLocation] lx ly
  $repeater setLocation [expr {($dx + $lx) / 2}] [expr {($dy + $ly) / 2}]
  $repeater setPlacementStatus PLACED
  return [list $repeater $net $repeater_net]
}

# Parasitics of both nets of each repeater, estimated from placement. The
# caller connects the new cells' power pins first, with global_connect.
proc estimate_repeater_nets {repeaters} {
  foreach entry $repeaters {
    lassign $entry repeater net repeater_net
    est::estimate_parasitic_net [get_nets [$net getName]]
    est::estimate_parasitic_net [get_nets [$repeater_net getName]]
  }
}
