# Hand-off views of the final database: the LEF abstract, the netlist, or a mode's SDC or Liberty at one corner

source flow/settings.tcl
# The final database and the views folder come from make, since they may lie in different builds.
set final $::env(FLOW_FINAL)
set views $::env(FLOW_VIEWS)
file mkdir $views
# FLOW_MODE: abstract, netlist, sdc.MODE.CORNER or liberty.MODE.CORNER
lassign [split $::env(FLOW_MODE) .] kind mode view_corner

# The read-back of the views runs as a session of this stage: macro.MODE.CORNER or timing.MODE.CORNER
if {$kind in {macro timing}} {
  source flow/views_readback.tcl
  return
}

if {$view_corner ne ""} { set corner $view_corner }
read_libraries
read_db $final/final.odb

if {$kind eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  source flow/views_abstract.tcl
  return
}

# The netlist leaves out fill, decap and tap cells, which have no timing or simulation model.
if {$kind eq "netlist"} {
  set physical_only {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[matches_any $master [concat $filler_cells $tap_cell]]} {
      dict set physical_only $master 1
    }
  }
  write_verilog -remove_cells [dict keys $physical_only] $views/$design.v
  return
}

set ::clock_tree_built 1
if {$kind eq "sdc"} {
  read_sdc constraints/$mode.sdc
  set_parasitics
  read_spef $final/final.spef
  write_sdc $views/${design}_${mode}_$corner.sdc
  return
}

if {$kind ne "liberty"} { error "views: no view of kind $kind" }

# The clock ports' driving cell would count into every arc of the model, so the mode is read without
# the drivers, and the chip's own drivers time the ports.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_sdc constraints/$mode.sdc
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

# One corner a session: with a second one loaded, the model would take the slow clock-to-output.
foreach library [get_libs *] {
  if {[regexp {_(SS|TT|FF)_} [get_name $library] -> library_corner] && $library_corner ne $corner} {
    error "views: [get_name $library] is loaded in the $corner session"
  }
}

set_parasitics
read_spef $final/final.spef
write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $views/${design}_${mode}_$corner.lib
