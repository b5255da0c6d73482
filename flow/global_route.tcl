# Global routing, and setup repair on the global routes

source flow/settings.tcl
read_libraries
read_db $build/repair_shift.odb
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_parasitics
set_dont_use $dont_use
set_thread_count $threads
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

file mkdir $build/reports
global_route -congestion_report_file $build/reports/congestion.rpt

# Setup on the global routes, where wires may have grown since placement
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

# The repair's moves are routed again. The kit's LEF has no antenna rules, so no antenna repair follows.
global_route -congestion_report_file $build/reports/congestion.rpt
estimate_parasitics -global_routing

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $build/grt.odb
