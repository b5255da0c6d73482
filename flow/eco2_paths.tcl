# ECO 2: worst setup and hold slack into the registers and gate enable that the change drives, on a
# level's final database (FLOW_FINAL) in one mode at one corner

source flow/settings.tcl
lassign [split $::env(FLOW_MODE) .] level mode corner
read_libraries [list $corner]
read_db $::env(FLOW_FINAL)/final.odb
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_parasitics
read_spef $::env(FLOW_FINAL)/final.spef

# The drain count, the spare flop taken as its fifth bit, tone_busy and the wave gate's enable
set endpoints {}
foreach pattern {u_tone_gen.drain* spare_c*_dff_* u_sequencer.tone_busy*} {
  foreach pin [get_pins -quiet $pattern/D] {
    if {[llength [get_nets -quiet -of_objects $pin]] && ![string match spare_c*_low [get_full_name [get_nets -of_objects $pin]]]} {
      lappend endpoints $pin
    }
  }
}
lappend endpoints [get_pins u_tone_gen.u_gate_wave.u_cell/ENA]

file mkdir $build/reports
set report [open $build/reports/paths.$level.$mode.$corner.txt w]
foreach kind {max min} {
  set paths [find_timing_paths -to $endpoints -path_delay $kind -group_path_count 100]
  if {![llength $paths]} { error "no timed path into the change's endpoints" }
  set worst [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
  puts $report "$level $mode $corner [expr {$kind eq "max" ? "setup" : "hold"}]_ps [format %.1f $worst] endpoints [llength $endpoints]"
}
close $report
