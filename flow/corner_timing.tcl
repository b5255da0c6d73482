# Timing of one sign-off mode at one corner on the final database and its parasitics

source flow/settings.tcl
lassign [split $::env(FLOW_MODE) .] mode corner
read_libraries
read_db $build/final.odb
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_parasitics
read_spef $build/final.spef

file mkdir $build/reports
set name $build/reports/$mode.$corner
set summary [open $name.summary.txt w]
puts $summary "mode $mode corner $corner"
puts $summary "setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $summary "setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $summary "hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts $summary "hold_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]"
close $summary

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew capacitance fanout} -digits 1 > $name.setup.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {slew capacitance fanout} -digits 1 > $name.hold.txt
report_clock_latency -digits 1 > $name.latency.txt
report_clock_skew -digits 1 > $name.skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $name.limits.txt
