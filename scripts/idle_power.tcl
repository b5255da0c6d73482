# Power of a final database at TT under the switching activity of a simulation window

set database $::env(CHECK_DB)
set vcd $::env(CHECK_VCD)
set out_dir $::env(CHECK_OUT)
set ::env(FLOW_BUILD) [file dirname $database]
source flow/settings.tcl
set corner TT

# Window in the dump's own time steps
lassign $::env(CHECK_WINDOW_NS) window_start window_end
if {![string is double -strict $window_start] || ![string is double -strict $window_end] || $window_end <= $window_start} {
  error "idle_power: no window in '$::env(CHECK_WINDOW_NS)'"
}
set dump [open $vcd]
set header ""
while {[gets $dump line] >= 0 && ![string match {*$enddefinitions*} $line]} {
  append header $line " "
}
close $dump
if {![regexp {\$timescale\s+([0-9]+)\s*(s|ms|us|ns|ps|fs)\s+\$end} $header -> step unit]} {
  error "idle_power: no timescale in the header of $vcd"
}
set step_ns [expr {$step * [dict get {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6} $unit]}]
set begin_step [expr {round($window_start / $step_ns)}]
set end_step [expr {round($window_end / $step_ns)}]

read_libraries
read_db $database
set sdc_dir [expr {[info exists ::env(CHECK_SDC_DIR)] ? $::env(CHECK_SDC_DIR) : "constraints"}]
read_sdc $sdc_dir/func_A.sdc
set_propagated_clock [all_clocks]
set_parasitics
read_spef $::env(CHECK_SPEF)

# The dump holds the nets of the flat netlist, so each net's signal goes to every pin on it.
read_vcd -scope idle_power_tb/dut -nets -begin_time $begin_step -end_time $end_step $vcd
report_activity_annotation > $out_dir/annotation.txt
report_power -digits 4 > $out_dir/power.txt
report_power -highest_power_instances 20 -digits 4 > $out_dir/instances.txt

# Macros by master, for the fixed budgets that sign-off adds
set macros [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr macros [$master getName]
  }
}
set out [open $out_dir/macros.txt w]
dict for {master count} $macros {
  puts $out "$master $count"
}
close $out
puts "idle_power: window $window_start to $window_end ns, dump steps $begin_step to $end_step, [dict size $macros] macro masters"
