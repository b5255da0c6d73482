# clk_dp insertion delay, skew and phases at the sinks, one mode at one corner

set database $::env(CHECK_DB)
set mode $::env(CHECK_MODE)
set figures $::env(CHECK_OUT)
set ::env(FLOW_BUILD) [file dirname $database]
source flow/settings.tcl
set corner $::env(CHECK_CORNER)
if {$corner ni {SS TT FF}} { error "clock_tree: no corner $corner" }

read_libraries
read_db $database
# The level's constraints folder, the release's unless the check names another
set sdc_dir [expr {[info exists ::env(CHECK_SDC_DIR)] ? $::env(CHECK_SDC_DIR) : "constraints"}]
read_sdc $sdc_dir/$mode.sdc
set_propagated_clock [all_clocks]

# The tree is measured without OCV, which timing adds on top of the tree's own skew.
foreach side {early late} {
  set_timing_derate -$side -cell_delay 1.0
  set_timing_derate -$side -net_delay 1.0
  set_timing_derate -$side -cell_delay 1.0 [get_lib_cells {*/fakeram* */fakeregfile*}]
}

# Parasitics: a SPEF if one is given, else extraction of a routed database, else placement estimates
set_parasitics
set root_cell [[ord::get_db_block] findInst u_clocks.u_clock_mux.u_root]
if {$root_cell eq "NULL"} { error "clock_tree: the database has no clk_dp root" }
set routed [expr {[[[$root_cell findITerm Y] getNet] getWire] ne "NULL"}]
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  set parasitics spef:[file tail $::env(CHECK_SPEF)]
} elseif {$routed} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  set parasitics extracted
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics placement_estimate
}

# Sinks of the tree, through its buffers, inverters and clock gates
set root [get_pins u_clocks.u_clock_mux.u_root/Y]
set drivers [list $root]
set sinks {}
set others {}
set tree_cells 0
while {[llength $drivers]} {
  set drivers [lassign $drivers driver]
  foreach pin [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
    set inst [get_cells -of_objects $pin]
    set master [get_property $inst ref_name]
    if {[matches_any $master {BUF* INV* HB* CKINV* ICG*}]} {
      incr tree_cells
      lappend drivers {*}[get_pins -of_objects $inst -filter "direction == output"]
    } elseif {[get_property $pin is_register_clock] || [matches_any $master {fakeram* fakeregfile*}]} {
      lappend sinks $pin
    } else {
      lappend others [get_full_name $pin]
    }
  }
}
if {[llength $sinks] < 100} { error "clock_tree: only [llength $sinks] sinks found behind the clk_dp root" }

# Arrival of the rising edge at each sink, from the clock port
set source_clock [expr {$mode eq "func_A" ? "clk_a" : "clk_b"}]
set period [get_property [get_clocks $source_clock] period]
set latest -1e9
set late_first 1e9
set early_last -1e9
set early_first 1e9
set shortest_high 1e9
set shortest_low 1e9
set unmeasured {}
foreach pin $sinks {
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {$clocks ne [list $source_clock]} {
    error "clock_tree: [get_full_name $pin] is clocked by {$clocks}, not $source_clock alone"
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late > $latest} {
    set latest $late
    set latest_pin [get_full_name $pin]
  }
  set late_first [expr {min($late_first, $late)}]
  if {$early < $early_first} {
    set early_first $early
    set earliest_pin [get_full_name $pin]
  }
  set early_last [expr {max($early_last, $early)}]

  # High and low phase, each from its late opening edge to its early closing edge
  set edges [dict create]
  foreach property {arrival_max_rise arrival_min_rise arrival_max_fall arrival_min_fall} {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 1e6} {
      lappend unmeasured "[get_full_name $pin] $property $value"
      continue
    }
    dict set edges $property $value
  }
  if {[dict size $edges] < 4} { continue }
  set high [expr {[dict get $edges arrival_min_fall] - [dict get $edges arrival_max_rise]}]
  set low [expr {$period + [dict get $edges arrival_min_rise] - [dict get $edges arrival_max_fall]}]
  if {$high < $shortest_high} {
    set shortest_high $high
    set high_pin [get_full_name $pin]
  }
  if {$low < $shortest_low} {
    set shortest_low $low
    set low_pin [get_full_name $pin]
  }
}
set skew [expr {max($latest - $late_first, $early_last - $early_first)}]

# A sink without all four arrivals leaves the phases of this mode and corner unmeasured.
if {[llength $unmeasured]} {
  set phases "high_ps none low_ps none unmeasured [llength $unmeasured]"
} else {
  set phases [format "high_ps %.1f high_pin %s low_ps %.1f low_pin %s" $shortest_high $high_pin $shortest_low $low_pin]
}

set out [open $figures w]
puts $out [format "%s %s insertion_ps %.1f skew_ps %.1f sinks %d tree_cells %d other_loads %d parasitics %s latest %s earliest %s %s" \
  $mode $corner $latest $skew [llength $sinks] $tree_cells [llength $others] $parasitics $latest_pin $earliest_pin $phases]
close $out
puts [format "clock_tree: %s %s insertion %.1f ps, skew %.1f ps over %d sinks (%s)" $mode $corner $latest $skew [llength $sinks] $parasitics]
puts [format "clock_tree: %s %s phases at the sinks, period %.1f ps: %s" $mode $corner $period $phases]
foreach item [lrange $unmeasured 0 9] {
  puts "clock_tree: no arrival at $item"
}
foreach pin [lrange $others 0 9] {
  puts "clock_tree: $pin is a load of clk_dp but no register or macro clock pin"
}
