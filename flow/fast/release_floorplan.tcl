# The release's floorplan as DEF, for the grade: outline, rows, tracks, macro places and pins. The
# standard cells, taps and the nets inside are taken out, since the grade's netlist has its own.

source flow/settings.tcl
read_libraries
read_db $release_place_dir/floorplan.odb

set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  odb::dbInst_destroy $inst
  incr removed
}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} { $iterm disconnect }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
}
puts "release_floorplan: $removed cells taken out"
write_def $build/release_floorplan.def
