# ECO 2: final database, DEF, netlist and parasitics, with the layout checks

source flow/settings.tcl
source flow/eco2_settings.tcl
read_libraries $repair_corners
read_db $layout_dir/eco2_route.odb
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_parasitics

check_placement
global_connect
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# The kit has one set of RC rules, so one extraction serves every corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach each $repair_corners {
  read_spef -corner $each $build/final.spef
}

# Flow constraints over both corners, the area, and the spares taken
file mkdir $build/reports
set summary [open $build/reports/final.summary.txt w]
puts $summary "setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $summary "setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $summary "hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts $summary "hold_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]"
close $summary
report_design_area > $build/reports/final_area.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/final_limits.txt

set report [open $build/reports/eco2_final.txt w]
set spares [eco_spares_used]
set masters [dict create]
foreach inst $spares { dict incr masters [[$inst getMaster] getName] }
puts $report "spares_used [llength $spares]"
dict for {master count} $masters { puts $report "  $master $count" }
set nets [eco_touched_nets]
puts $report "nets_touched [llength $nets]"
set unrouted {}
foreach net $nets {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} { lappend unrouted [$net getName] }
}
puts $report "nets_without_wire [llength $unrouted] $unrouted"
close $report
if {[llength $unrouted]} { error "touched nets left without a wire: $unrouted" }
