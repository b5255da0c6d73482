# Scan stitch by location, then port buffers, repair and legal placement

source flow/settings.tcl
read_libraries
read_db $build/place.odb
read_sdc constraints/flow.sdc
set_parasitics
set_dont_use $dont_use
set_thread_count $threads
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

proc port_net {block name} {
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# Scan flops by clock tree
set tree_flops [dict create dp {} fabric {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clocks [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] { get_name $clock }]
  if {"hclk" in $clocks && ("clk_a" in $clocks || "clk_b" in $clocks)} { error "scan_stitch: [$inst getName] sits on both trees" }
  if {"hclk" in $clocks} {
    dict lappend tree_flops fabric $inst
  } elseif {"clk_a" in $clocks || "clk_b" in $clocks} {
    dict lappend tree_flops dp $inst
  } else {
    error "scan_stitch: no clock reaches [$inst getName]"
  }
}
set chains_of [dict create fabric $fabric_scan_chains dp {}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  if {$chain ni $fabric_scan_chains} { dict lappend chains_of dp $chain }
}

# Order: each tree's flops are cut into vertical strips of equal count, one a chain, and each strip
# is walked south to north. A chain never ends on a synchronizer's first stage.
set order {}
dict for {tree flops} $tree_flops {
  set chains [dict get $chains_of $tree]
  set by_x [lsort -integer -index 0 [lmap inst $flops { list [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1] $inst }]]
  set count [llength $by_x]
  foreach chain $chains index [lsearch -all $chains *] {
    set first [expr {$index * $count / [llength $chains]}]
    set last [expr {($index + 1) * $count / [llength $chains] - 1}]
    set strip [lmap entry [lsort -integer -index 1 [lrange $by_x $first $last]] { lindex $entry 2 }]
    if {[llength $strip] < 2} { error "scan_stitch: chain $chain on the $tree tree has fewer than two flops" }
    if {[matches_any [[lindex $strip end] getName] $synchronizer_first_stages]} {
      set strip [concat [lrange $strip 0 end-2] [list [lindex $strip end] [lindex $strip end-1]]]
    }
    dict set order $chain [list $tree $strip]
  }
}

# Stitch: scan_in to SI, QN to the next SI, the last QN to scan_out
file mkdir $build/reports
set stitched [open $build/reports/scan_chains.txt w]
puts $stitched "chain tree flops first last"
foreach chain [lsort -integer [dict keys $order]] {
  lassign [dict get $order $chain] tree strip
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach inst $strip {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $previous
  # The constant that held scan_out low goes once nothing reads it.
  while {$tied ne "NULL" && [llength [$tied getITerms]] == 1 && ![llength [$tied getBTerms]]} {
    set driver [[lindex [$tied getITerms] 0] getInst]
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tied
    set tied [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
  }
  puts $stitched "$chain $tree [llength $strip] [[lindex $strip 0] getName] [[lindex $strip end] getName]"
}
close $stitched

# Port buffers, repair and legal placement
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# Supply check on the placed cells
global_connect
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/placed.odb
write_def $build/placed.def
write_verilog $build/placed.v
