# ECO 1: timing of one routed stage in one mode at one corner, beside the release's summary

source flow/settings.tcl
source flow/eco1_settings.tcl
lassign [split $::env(FLOW_MODE) .] stage mode corner
read_libraries [list $corner]

# The stage named release is the start database, for the same figures before the change.
set database [expr {$stage eq "release" ? $eco_start : "$build/$stage.odb"}]
read_db $database
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_parasitics
read_spef [file rootname $database].spef

set registers [eco_registers]
set endpoints {}
foreach name $eco_endpoints {
  lappend endpoints [get_pins [[dict get $registers $name] getName]/D]
}
set sources {}
foreach name $eco_sources {
  lappend sources [get_cells [[dict get $registers $name] getName]]
}

proc worst_path_slack {paths} {
  if {![llength $paths]} { error "no timed path" }
  return [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
}

set release [dict create]
set file $eco_release_reports/$mode.$corner.summary.txt
if {![file exists $file]} { error "no release report $file" }
set source [open $file]
foreach line [split [read $source] \n] {
  if {[llength $line] == 2} { dict set release {*}$line }
}
close $source

# Whole design, the edited D pins, and every path that starts at a register the change reads
set figures [list \
  setup_wns_ps [worst_slack -max] [dict get $release setup_wns_ps] \
  hold_wns_ps [worst_slack -min] [dict get $release hold_wns_ps] \
  edited_d_setup_wns_ps [worst_path_slack [find_timing_paths -to $endpoints -path_delay max -group_path_count 100]] - \
  edited_d_hold_wns_ps [worst_path_slack [find_timing_paths -to $endpoints -path_delay min -group_path_count 100]] - \
  read_registers_setup_wns_ps [worst_path_slack [find_timing_paths -from $sources -path_delay max -group_path_count 100]] - \
  read_registers_hold_wns_ps [worst_path_slack [find_timing_paths -from $sources -path_delay min -group_path_count 100]] -]

file mkdir $build/reports
set name $build/reports/$stage.$mode.$corner
set summary [open $name.timing.txt w]
puts $summary "stage $stage mode $mode corner $corner"
puts $summary [format "%-28s %8s %8s" figure $stage release]
foreach {figure value before} $figures {
  puts $summary [format "%-28s %8.1f %8s" $figure $value $before]
}
close $summary
report_checks -to $endpoints -path_delay max -format end -group_path_count [llength $endpoints] -digits 1 >> $name.timing.txt
report_checks -to $endpoints -path_delay min -format end -group_path_count [llength $endpoints] -digits 1 >> $name.timing.txt
report_checks -to $endpoints -path_delay max -fields {slew capacitance fanout} -digits 1 > $name.setup.txt
report_checks -to $endpoints -path_delay min -fields {slew capacitance fanout} -digits 1 > $name.hold.txt
