# Clock tree trial on the placed database

source flow/settings.tcl
read_libraries
read_db $build/placed.odb
read_sdc constraints/flow.sdc
set_parasitics
set_dont_use $dont_use
set_thread_count $threads
set_routing_layers -signal $signal_layers -clock $clock_layers

# Clock wires are estimated on M5, where the trunk runs, and the tree is built of SLVT buffers.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_skew_target
detailed_placement
check_placement

global_connect
check_supplies
write_db $build/cts.odb
