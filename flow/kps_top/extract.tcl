# kps_top extraction of the routed layout into a SPEF file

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
write_spef $spef_file
