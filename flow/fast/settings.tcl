# Layout settings of the 1,228.8 MHz grade: the release's, then the grade's own below. The grade's
# stages run in a folder of the grade's build whose flow/settings.tcl is this file, and whose
# flow/release/settings.tcl is the release's.

source flow/release/settings.tcl

# The release's floorplan, which the grade takes unchanged
set release_place_dir [file join [file dirname [file dirname $build]] place]

# Placement
set place_setup_margin 10
