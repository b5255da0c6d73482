# ECO 2: incremental routing of the nets whose pins the edit changed

source flow/settings.tcl
source flow/eco2_settings.tcl
read_libraries $repair_corners
read_db $build/eco2_edit.odb
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_parasitics
set_thread_count $threads
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers

# Touched nets lose their wires inside the incremental session, so that the global router
# takes them up again and the detailed router keeps every other wire.
set touched [eco_touched_nets]
global_route -start_incremental
set taken 0
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr taken
  }
}
global_route -end_incremental
detailed_route -output_drc $build/reports/eco2_route.drc.rpt -bottom_routing_layer $bottom_routing_layer \
  -top_routing_layer $top_routing_layer
check_placement
check_supplies
write_db $build/eco2_route.odb

# Extraction comes after the database is written, since it drops the router's patches.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco2_route.spef

set unrouted {}
foreach net $touched {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} { lappend unrouted [$net getName] }
}
set report [open $build/reports/eco2_route.txt w]
puts $report "nets_touched [llength $touched]"
puts $report "wires_taken_up $taken"
puts $report "nets_without_wire [llength $unrouted] $unrouted"
# The router's report is empty when no violation is left.
set left [file size $build/reports/eco2_route.drc.rpt]
puts $report "route_violations [expr {$left ? "left, see eco2_route.drc.rpt" : 0}]"
close $report
if {[llength $unrouted]} { error "touched nets left without a wire: $unrouted" }
if {$left} { error "the route left violations in $build/reports/eco2_route.drc.rpt" }
