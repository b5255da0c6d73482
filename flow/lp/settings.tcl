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
# with more load. A BUFx6f at the root, in place of the release's BUFx12f, loads it less and keeps
# the phase at the sinks near the release's 419.1 ps with the gates in the tree.
set clock_root_buffer BUFx6f_ASAP7_75t_SL

# The clock gates are resized from the wrapper's ICGx1 before the tree is built, and the tree leaves
# out the release's BUFx4, whose stages narrow the low phase the most.
set clock_gate_small_cells {ICGx1_ASAP7_75t_SL}
set clock_gate_cell ICGx4_ASAP7_75t_SL
set clock_buffers {BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
