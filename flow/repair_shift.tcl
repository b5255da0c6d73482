# Hold repair in shift, where scan_clk clocks both trees and the paths between them are timed

source flow/settings.tcl
read_libraries $repair_corners
read_db $build/repair.odb
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
set_parasitics
set_dont_use $dont_use
set_thread_count $threads
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set_wire_rc -clock -layer M5
estimate_parasitics -placement

unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells

detailed_placement
check_placement
global_connect
check_supplies
write_db $build/repair_shift.odb
