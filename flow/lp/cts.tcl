# Clock trees of the low-power build: clk_dp from the clock mux root, hclk_int from the test mux,
# on the placement with its spare cells

source flow/settings.tcl
read_libraries
read_db $place_dir/spares.odb
read_sdc constraints/flow.sdc
set_parasitics
set_dont_use $dont_use
set_thread_count $threads

# The tree builder leaves scan_clk alone, since it is stopped outside test, and placement's port
# buffers skip ports under case analysis, so its port gets a clock buffer here.
insert_buffer -net scan_clk -buffer_cell $clock_port_buffer -buffer_name scan_clk_port -net_name scan_clk_port

# Clock gates at the drive the tree needs. The wrapper's ICGx1 costs about 8 ps of clk_a's low
# phase on its own, and its slow branches have the builder delay every other branch to match.
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
set resized 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $clock_gate_small_cells} {
    $inst swapMaster $gate_master
    incr resized
  }
}
puts "cts: $resized clock gates resized to $clock_gate_cell"

# Trunk nets reach no register, so the clock layer range puts them on M5 to M7.
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set_wire_rc -clock -layer M5

# The macros' clock pins stay on their gates. The builder starts each gate early by the gate's own
# delay, so the macros land among the flops rather than on a tree of their own. The lighter root
# buffer would have the builder copy the muxes at the roots, which must stay single cells.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_skew_target -apply_ndr none \
  -no_gate_clones
file mkdir $build/reports
report_cts -out_file $build/reports/cts.txt

# Trunk rule on the nets that drive clock buffers alone
create_ndr -name $clock_trunk_rule -width *1 -spacing $clock_trunk_spacing
set trunk 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} { lappend loads [[[$iterm getInst] getMaster] getName] }
  }
  if {![llength $loads]} continue
  set others [lmap master $loads { if {$master in $clock_buffers} continue; set master }]
  if {[llength $others]} continue
  assign_ndr -ndr $clock_trunk_rule -net [$net getName]
  incr trunk
}
puts "cts: trunk rule on $trunk nets"

detailed_placement
check_placement

global_connect
check_supplies
write_db $build/cts.odb
