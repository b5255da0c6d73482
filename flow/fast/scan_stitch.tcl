# Scan stitch as in the release, then setup repair on the placement before the tree

source flow/release/scan_stitch.tcl

estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
check_placement

global_connect
check_supplies
write_db $build/placed.odb
write_def $build/placed.def
write_verilog $build/placed.v
