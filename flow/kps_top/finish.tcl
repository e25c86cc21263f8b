# kps_top final database, netlist and parasitics

source [file dirname [info script]]/../common/setup.tcl
source $flow_dir/kps_top/setup.tcl
source $platform_dir/liberty_suppressions.tcl
set_thread_count 8

set view_dir $build_dir/views
file mkdir $view_dir

# Timing view of one corner
# One corner a session, as for the lane, and from the SDC without its
# driving cells.
if {[info exists ::env(CORNER)]} {
  set tag $::env(CORNER)
  read_views [dict get {SS slow TT typical FF fast} $tag]
  load_stage final
  read_spef $build_dir/final.spef
  set ::clock_tree_built 1
  set ::timing_view 1
  read_constraints
  write_timing_model -library_name kps_top_$tag $view_dir/kps_top_$tag.lib
  exit
}

# Views at the slow and fast corners
define_corners slow fast
foreach corner {slow fast} {
  set lane_view $project_dir/build/$lane_master/${lane_master}_$corner.lib
  foreach file [concat [cell_liberty_files $corner] [list $sram_liberty $lane_view]] {
    read_liberty -corner $corner $file
  }
}
# The final stage takes the timing ECO's database after its threshold
# swaps and the input ports' hold repair (eco.tcl, eco_vt.tcl and
# eco_hold.tcl, make top-eco).
load_stage eco_hold

# Database, layout and netlist
# They are written ahead of extraction, which drops the router's patches.
save_stage final
write_def $build_dir/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build_dir/final.v
write_abstract_lef -bloat_occupied_layers $view_dir/kps_top.lef

# Parasitics
# Each corner reads the SPEF for itself, and the SDC follows, as in the
# timing ECO.
set spef_file $build_dir/final.spef
source $flow_dir/kps_top/extract.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final.spef
}
set ::clock_tree_built 1
read_constraints

# Final report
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
