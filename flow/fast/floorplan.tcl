# Floorplan of the 1,228.8 MHz grade: the release's outline, rows, tracks, macro places and pins,
# read from the release's floorplan onto the grade's netlist, and the taps placed again as the
# release places them. Nothing is moved: the grade takes the release's place in the chip.

source flow/settings.tcl
read_libraries
read_verilog $synth_netlist
link_design $design
read_sdc constraints/flow.sdc

# The DEF's taps name no cell of the netlist and are skipped here; tapcell below places them again.
read_def -floorplan_initialize $build/release_floorplan.def
set block [ord::get_db_block]

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Every macro at a fixed place, and every port on its side
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[$inst getPlacementStatus] ne "FIRM"} { error "floorplan: macro [$inst getName] has no place from the release" }
  incr macros
}
if {$macros != 18} { error "floorplan: expected 18 macros, found $macros" }
foreach port [$block getBTerms] {
  set pins [$port getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} { error "floorplan: port [$port getName] has no side" }
}
puts "floorplan: the release's outline, $macros macros and [llength [$block getBTerms]] ports"

write_db $build/floorplan.odb
