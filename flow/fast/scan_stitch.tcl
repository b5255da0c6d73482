# Scan stitch as in the release, then setup repair on the placement before the tree

source flow/release/scan_stitch.tcl

# The port buffers stay, so that every port meets a buffer before its logic.
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin -skip_buffer_removal
detailed_placement
check_placement

global_connect
check_supplies
write_db $build/placed.odb
write_def $build/placed.def
write_verilog $build/placed.v
