# kps_lane final database, netlist, parasitics, abstract and timing views

source [file dirname [info script]]/../common/setup.tcl
source $flow_dir/kps_lane/setup.tcl
source $platform_dir/liberty_suppressions.tcl
set_thread_count 4

set view_dir $build_dir/views
file mkdir $view_dir

# Timing view of one corner
# One corner a session, because with several loaded every view takes the
# slow corner's clock-to-output. The SDC leaves out its driving cells, which
# write_timing_model would count into every arc.
if {[info exists ::env(CORNER)]} {
  set tag $::env(CORNER)
  read_views [dict get {SS slow TT typical FF fast} $tag]
  load_stage final
  read_spef $build_dir/final.spef
  set ::clock_tree_built 1
  set ::timing_view 1
  read_constraints
  write_timing_model -library_name kps_lane_$tag $view_dir/kps_lane_$tag.lib
  exit
}

# Views at the slow and fast corners
define_corners slow fast
foreach corner {slow fast} {
  foreach file [concat [cell_liberty_files $corner] [list $sram_liberty]] {
    read_liberty -corner $corner $file
  }
}
load_stage eco_hold

# Database, layout and netlist
# They are written ahead of extraction, which drops the router's patches.
save_stage final
write_def $build_dir/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build_dir/final.v
write_abstract_lef -bloat_occupied_layers $view_dir/kps_lane.lef

# Parasitics
# The kit's technology LEF gives no resistance, so the extractor takes the
# platform's estimates per um of each layer's minimum width and per cut.
set tech [ord::get_db_tech]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set rc_file [open $platform_dir/setRC.tcl]
foreach line [split [read $rc_file] \n] {
  if {[regexp {^set_layer_rc -layer (M\d) -resistance (\S+)} $line -> name resistance]} {
    set layer [$tech findLayer $name]
    $layer setResistance [expr {$resistance * 1000 * [$layer getWidth] / double($dbu)}]
  } elseif {[regexp {^set_layer_rc -via (V\d) -resistance (\S+)} $line -> name resistance]} {
    [$tech findLayer $name] setResistance [expr {$resistance * 1000}]
  }
}
close $rc_file
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef

# Final report
# Each corner reads the SPEF itself, because read once it leaves the fast
# corner with the slow corner's reduced networks and FF hold reads 12 ps
# worse than in sign-off. The SDC follows the SPEF, so that the port budgets
# count from the register nearest the mean on extracted wires.
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final.spef
}
set ::clock_tree_built 1
read_constraints
report_stage final
set channel [open $build_dir/final.rpt a]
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
