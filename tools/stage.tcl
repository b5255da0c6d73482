# A flow stage under laypnr: the end checks that fit the stage, then the stage's own script.
# Placed slack is reported by the timing stage, not judged here. The messages let through are
# explained in README.rst, section Layout from the tree to the views.
set stage $::env(FLOW_STAGE)
switch $stage {
  scan_stitch { check_run {placement power_grid} }
  spares { check_run {placement power_grid} }
  cts { check_run {placement power_grid} }
  repair - repair_shift { check_run -allow {STA-1122} {placement power_grid} }
  global_route { check_run {placement} }
  fill { check_run {placement power_grid} }
  route { check_run -allow {DRT-9890} {placement routed route_violations} }
  eco { check_run -allow {STA-1122 DRT-9890} {placement power_grid routed route_violations} }
  final { check_run -allow {STA-1122} {placement power_grid routed} }
  corner_timing { check_run -allow {STA-9764} clocked }
  views { check_run -allow {STA-9764 LPN-0006} {} }
  eco1_edit { check_run -allow {DPL-0037} {placement power_grid} }
  eco1_edit_try { check_run -allow {DPL-0037 ORD-9661} {placement power_grid} }
  eco1_route { check_run -allow {STA-1122 DRT-9890} {placement power_grid routed route_violations} }
  eco1_final { check_run -allow {STA-1122} {placement power_grid routed} }
  eco1_timing { check_run clocked }
  eco2_edit { check_run {placement power_grid} }
  eco2_route { check_run -allow {STA-1122 DRT-9890} {placement power_grid routed route_violations} }
  eco2_final { check_run -allow {STA-1122} {placement power_grid routed} }
  eco2_paths { check_run -allow {STA-9764} clocked }
  timing {
    if {[string match cts_* $::env(FLOW_MODE)]} {
      check_run -allow {STA-9761 STA-9764} clocked
    } else {
      check_run {clocked timed}
    }
  }
}
source flow/$stage.tcl
