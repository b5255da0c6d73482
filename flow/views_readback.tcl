# Read-back of the hand-off views: the abstract and one Liberty view as a macro in an empty top, or the
# netlist with its parasitics and one mode's SDC at one corner

source flow/settings.tcl
set views $::env(FLOW_VIEWS)
# FLOW_MODE: macro.MODE.CORNER or timing.MODE.CORNER
lassign [split $::env(FLOW_MODE) .] kind mode corner
file mkdir $build
set name $build/$kind.$mode.$corner
read_libraries

proc write_figures {file figures} {
  set out [open $file w]
  dict for {key value} $figures {
    puts $out "$key $value"
  }
  close $out
}

proc worst_slack {min_max args} {
  set paths [find_timing_paths -path_delay $min_max {*}$args]
  if {![llength $paths]} { error "views_readback: no $min_max path $args" }
  format %.1f [get_property [lindex $paths 0] slack]
}

if {$kind eq "timing"} {
  read_verilog $views/$design.v
  link_design $design
  read_sdc $views/${design}_${mode}_$corner.sdc
  read_spef $views/${design}_$corner.spef

  report_checks -path_delay max -group_path_count 5 -digits 1 > $name.setup.txt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $name.hold.txt
  report_clock_latency -digits 1 > $name.latency.txt
  write_figures $name.summary.txt [dict create \
    mode $mode corner $corner \
    cells [llength [get_cells *]] \
    setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
    hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]]
  return
}

# The block as a macro in an empty top, which brings every pin of the abstract out to a port of its
# own name, as a chip would connect it
read_lef $views/$design.lef
read_liberty $views/${design}_${mode}_$corner.lib
set block [[ord::get_db] findMaster $design]
set lef_pins {}
set buses {}
set directions {}
foreach mterm [$block getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set pin [$mterm getName]
  lappend lef_pins $pin
  if {[regexp {^(\w+)\[(\d+)\]$} $pin -> port bit]} {
    set bits [expr {[dict exists $buses $port] ? max([dict get $buses $port], $bit + 1) : $bit + 1}]
  } else {
    set port $pin
    set bits 0
  }
  dict set buses $port $bits
  dict set directions $port [string tolower [$mterm getIoType]]
}

set ports {}
set connections {}
dict for {port bits} $buses {
  set range [expr {$bits ? "\[[expr {$bits - 1}]:0\] " : ""}]
  lappend ports "  [dict get $directions $port] wire $range$port"
  lappend connections "    .$port\($port\)"
}
set top [open $build/readback_top.v w]
puts $top "module readback_top (\n[join $ports ",\n"]\n);\n  $design u_block (\n[join $connections ",\n"]\n  );\nendmodule"
close $top
read_verilog $build/readback_top.v
link_design readback_top

# Every signal pin of the abstract is a port of the Liberty cell, and the reverse
set liberty_pins [lmap pin [get_lib_pins ${design}_${mode}_$corner/$design/*] { get_property $pin name }]
set only_lef [lmap pin $lef_pins { if {$pin in $liberty_pins} continue; set pin }]
set only_liberty [lmap pin $liberty_pins { if {$pin in $lef_pins} continue; set pin }]
if {[llength $only_lef] || [llength $only_liberty]} {
  error "views_readback: pins only in the LEF: $only_lef; only in the Liberty: $only_liberty"
}

# A core 10 um larger than the block on each side, on the row grid, and the block placed inside it
set width [ord::dbu_to_microns [$block getWidth]]
set height [ord::dbu_to_microns [$block getHeight]]
set margin [expr {40 * $row_height}]
set core_width [expr {ceil(($width + 20) / $site_width) * $site_width}]
set core_height [expr {ceil(($height + 20) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
place_macro -macro_name u_block -location [list [expr {$margin + 10}] [expr {$margin + 10}]]
set placed [[ord::get_db_block] findInst u_block]
set box [$placed getBBox]
set inside [expr {[$placed isPlaced] && [ord::dbu_to_microns [$box xMin]] >= $margin && [ord::dbu_to_microns [$box yMin]] >= $margin \
  && [ord::dbu_to_microns [$box xMax]] <= $margin + $core_width && [ord::dbu_to_microns [$box yMax]] <= $margin + $core_height}]
if {!$inside} { error "views_readback: u_block is not placed inside the die" }

# The mode's clocks, as its SDC view creates them, asynchronous to each other, and every other port
# against each of them with no delay outside the block
set sdc [open $views/${design}_${mode}_$corner.sdc]
foreach line [split [read $sdc] \n] {
  if {[string match "create_clock *" $line]} { eval $line }
}
close $sdc
set groups {}
foreach clock [all_clocks] {
  lappend groups -group [get_name $clock]
}
set_clock_groups -asynchronous {*}$groups
# Propagated clocks add the block's own latency from its Liberty view, as a chip timed behind its tree would.
set_propagated_clock [all_clocks]
foreach clock [all_clocks] {
  set_input_delay 0 -clock $clock -add_delay [all_inputs -no_clocks]
  set_output_delay 0 -clock $clock -add_delay [all_outputs]
}

# Share of the bounding box that the abstract blocks on M4, about 75% for the L with the notch open
set blocked 0.0
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getTechLayer] getName] eq "M4"} {
    set blocked [expr {$blocked + double([$obstruction getDX]) * [$obstruction getDY]}]
  }
}
set blocked_share [format %.1f [expr {100.0 * $blocked / ([$block getWidth] * double([$block getHeight]))}]]

set figures [dict create mode $mode corner $corner lef_pins [llength $lef_pins] liberty_pins [llength $liberty_pins] \
  block_um "$width x $height" placed_at_um "[ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]" \
  m4_blocked_pct $blocked_share]
foreach port {lb_valid tone_valid hsel hreadyout} {
  dict set figures ${port}_setup_slack_ps [worst_slack max -through [get_ports $port]]
  dict set figures ${port}_hold_slack_ps [worst_slack min -through [get_ports $port]]
}

report_lib_cell ${design}_${mode}_$corner/$design > $name.cell.txt
report_clock_latency -include_internal_latency -digits 1 > $name.latency.txt
file delete $name.paths.txt
foreach port {lb_valid tone_valid hsel hreadyout} {
  report_checks -path_delay min_max -through [get_ports $port] -digits 1 >> $name.paths.txt
}
write_figures $name.txt $figures
