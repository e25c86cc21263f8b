# Netlist of a placed database for the scan shift run

source [file dirname [info script]]/../../flow/common/setup.tcl
source $flow_dir/$design/setup.tcl
set_thread_count 4

read_views slow
read_db $::env(DATABASE)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
