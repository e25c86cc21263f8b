# SDC of one mode (SIGNOFF_MODE) from a level's final database (DESIGN, OUTPUT)

source [file dirname [info script]]/../../flow/common/setup.tcl
source $flow_dir/$design/setup.tcl
source $platform_dir/liberty_suppressions.tcl
set_thread_count 3

# Slow and fast corners, as in the final stage
# The port budgets count from the register nearest the mean clock arrival
# at both corners, so both are loaded with the extracted parasitics before
# the constraints pick that register.
define_corners slow fast
foreach corner {slow fast} {
  set files [concat [cell_liberty_files $corner] [list $sram_liberty]]
  foreach block $hard_blocks {
    lappend files $project_dir/build/$block/${block}_$corner.lib
  }
  foreach file $files {
    read_liberty -corner $corner $file
  }
}
load_stage final
read_spef $build_dir/final.spef

set ::SIGNOFF_MODE $::env(SIGNOFF_MODE)
set ::clock_tree_built 1
read_constraints
write_sdc -no_timestamp $::env(OUTPUT)

# Mean clock arrival at the registers, which the port budgets count from
foreach corner {slow fast} {
  puts [format "mean clock arrival at %s: %.1f ps" $corner [mean_clock_arrival clk $corner]]
}
