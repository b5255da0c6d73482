# Hand-off views of the final database: the LEF abstract, a mode's SDC, or a mode's Liberty at one corner

source flow/settings.tcl
set views [file join [file dirname $build] views]
file mkdir $views
# FLOW_MODE: abstract, sdc.MODE.CORNER or liberty.MODE.CORNER
lassign [split $::env(FLOW_MODE) .] kind mode view_corner
if {$view_corner ne ""} { set corner $view_corner }
read_libraries
read_db $build/final.odb

if {$kind eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  return
}

set ::clock_tree_built 1
if {$kind eq "sdc"} {
  read_sdc constraints/$mode.sdc
  set_parasitics
  read_spef $build/final.spef
  write_sdc $views/${design}_$mode.sdc
  return
}

# The clock ports' driving cell would count into every arc of the model, so the mode is read without
# the drivers, and the chip's own drivers time the ports.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_sdc constraints/$mode.sdc
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

set_parasitics
read_spef $build/final.spef
write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $views/${design}_${mode}_$corner.lib
