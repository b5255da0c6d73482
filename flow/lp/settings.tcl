# Layout settings of the low-power build: the release's, then the level's own below. Its stages
# run in a folder of the level's build whose flow/settings.tcl is this file, and whose
# flow/release/settings.tcl is the release's.

source flow/release/settings.tcl

# The release's floorplan, which the level takes unchanged
set release_place_dir [file join [file dirname [file dirname $build]] place]

# Placement
set place_setup_margin 10

# Clock tree
# The clock mux's output cell (AO222x2) loses about 17 ps of clk_a's low phase at its output, more
# with more load. A BUFx6f at the root, in place of the release's BUFx12f, loads it less, so that
# the phase at the sinks is no shorter than the release's 419.1 ps with the gates in the tree.
set clock_root_buffer BUFx6f_ASAP7_75t_SL
