# Detailed routing on the global routes, then the routed parasitics

source flow/settings.tcl
read_libraries
read_db $build/fill.odb
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_parasitics
set_thread_count $threads

file mkdir $build/reports
detailed_route -output_drc $build/reports/route_drc.rpt -bottom_routing_layer $bottom_routing_layer \
  -top_routing_layer $top_routing_layer
check_placement
write_db $build/route.odb

# Extraction comes after the database is written, since it drops the router's patches.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route.spef
read_spef $build/route.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
