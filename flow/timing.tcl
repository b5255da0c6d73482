# Timing of one mode at SS with OCV, on the placed database or, as cts_MODE, behind the trial tree

source flow/settings.tcl
set mode $::env(FLOW_MODE)
set constraints $mode
set checkpoint placed
if {[string match cts_* $mode]} {
  set constraints [string range $mode 4 end]
  set checkpoint cts
  set ::clock_tree_built 1
}
read_libraries
read_db $build/$checkpoint.odb
read_sdc constraints/$constraints.sdc
set_parasitics
set_wire_rc -clock -layer M5
estimate_parasitics -placement
file mkdir $build/reports

# Constraint gaps stop the flow: unconstrained endpoints, ports without delays, unclocked registers.
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -loops > $build/reports/$mode.check_setup.txt
set gaps [open $build/reports/$mode.check_setup.txt]
set text [string trim [read $gaps]]
close $gaps
# Behind the trial tree the gaps are reported only, since that database is not the flow's result.
if {$text ne "" && $checkpoint eq "cts"} {
  puts "timing: constraint gaps in $mode, see $build/reports/$mode.check_setup.txt"
} elseif {$text ne ""} {
  error "timing: constraint gaps in $mode, see $build/reports/$mode.check_setup.txt"
}

# The worst paths over all path groups
set worst [find_timing_paths -path_delay max -group_path_count $report_paths -endpoint_path_count 1 -sort_by_slack]
set last [get_property [lindex $worst [expr {min($report_paths, [llength $worst]) - 1}]] slack]
report_checks -path_delay max -group_path_count $report_paths -endpoint_path_count 1 -sort_by_slack \
  -slack_max $last -fields {slew capacitance fanout} -digits 1 > $build/reports/$mode.paths.txt
report_checks -path_delay max -format end -group_path_count 1000 -digits 1 > $build/reports/$mode.endpoints.txt

set summary [open $build/reports/$mode.summary.txt w]
puts $summary "mode $mode"
puts $summary "setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $summary "setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $summary "hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
close $summary

if {$checkpoint eq "cts"} {
  report_clock_latency -digits 1 > $build/reports/$mode.latency.txt
  report_clock_skew -digits 1 > $build/reports/$mode.skew.txt
}
