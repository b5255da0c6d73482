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

# Spare cells
# Clusters on a grid over the rows at no more than the pitch, so that every site lies within the
# reach of a cluster's middle (the plan derives the pitch), with a dense group about the tone engine.
# Masters are named without their threshold, which each cell takes from the level's mix.
set spare_reach 30.0
set spare_pitch 36.0
set spare_cells {
  inv INVx1 2
  nand2 NAND2x1 2
  nor2 NOR2x1 2
  aoi22 AOI22x1 1
  oai22 OAI22x1 1
  xor2 XOR2x1 1
  ao22 AO22x1 1
  buf BUFx2 1
  dff DFFHQNx1 2
}
set spare_tie TIELOx1
set spare_thresholds {L R SL}
set spare_mix_excluded {TAPCELL_* TIEHI* TIELO* FILLER* DECAP*}
set spare_dense_units {u_tone_gen.* u_sequencer.tone_state*}
set spare_dense_clusters 4
set spare_dense_radius 8.0
set spare_search 10.0
set spare_sample 1.0
