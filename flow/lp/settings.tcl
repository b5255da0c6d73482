# Layout settings of the low-power build: the release's, then the level's own below. Its stages
# run in a folder of the level's build whose flow/settings.tcl is this file, and whose
# flow/release/settings.tcl is the release's.

source flow/release/settings.tcl

# The release's floorplan, which the level takes unchanged
set release_place_dir [file join [file dirname [file dirname $build]] place]

# Placement
set place_setup_margin 10
