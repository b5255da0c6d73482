# ECO on the routed database: the last setup, hold and slew misses on extracted parasitics, one pass
# for each set of constraints in eco_passes, each on the last one's database and extraction

source flow/settings.tcl
set pass $::env(FLOW_MODE)
set index [lsearch -exact $eco_passes $pass]
set start [expr {$index ? "eco_[lindex $eco_passes $index-1]" : "route"}]
read_libraries $repair_corners
read_db $build/$start.odb
set ::clock_tree_built 1
read_sdc constraints/$pass.sdc
set_parasitics
set_dont_use $dont_use
set_thread_count $threads
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers

# One extraction serves both corners, since the kit has one set of RC rules.
foreach each $repair_corners {
  read_spef -corner $each $build/$start.spef
}

file mkdir $build/reports
set before $build/reports/eco_$pass.before.txt
report_worst_slack -max -digits 1 > $before
report_worst_slack -min -digits 1 >> $before
report_check_types -max_slew -max_capacitance -violators >> $before

# Cells that stay are locked while the new and resized ones are legalised.
remove_fillers
set block [ord::get_db_block]
set standing [dict create]
foreach inst [$block getInsts] {
  dict set standing [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
global_route -start_incremental
# test_mode is held in every mode, so the repair would pass over its nets, whose slew sign-off
# still judges. It is freed for the slew and load repair alone.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis [expr {$pass eq "shift"}] [get_ports test_mode]
repair_timing -setup -setup_margin $eco_setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin
set_dont_use $hold_cells

set changed {}
dict for {name before} $standing {
  lassign $before master status
  set inst [$block findInst $name]
  if {$inst eq "NULL" || $status ne "PLACED"} continue
  if {[[$inst getMaster] getName] eq $master} {
    $inst setPlacementStatus LOCKED
  } else {
    lappend changed $inst
  }
}
detailed_placement
dict for {name before} $standing {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [lindex $before 1] eq "PLACED"} { $inst setPlacementStatus PLACED }
}

# Nets of new, resized and moved cells lose their wires and are routed again.
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $standing [$inst getName]]} { lappend added $inst }
}
set touched 0
foreach inst [concat $changed $added] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr touched
    }
  }
}
puts "eco: [llength $added] cells added, [llength $changed] resized, $touched wires taken up"

filler_placement $filler_cells
global_connect
global_route -end_incremental
detailed_route -output_drc $build/reports/eco_$pass.drc.rpt -bottom_routing_layer $bottom_routing_layer \
  -top_routing_layer $top_routing_layer
check_placement
check_supplies
write_db $build/eco_$pass.odb

# Extraction comes after the database is written, since it drops the router's patches.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_$pass.spef
