# A flow stage under laypnr: the end checks that fit the stage, then the stage's own script.
# Placed slack is reported by the timing stage, not judged here.
set stage $::env(FLOW_STAGE)
switch $stage {
  scan_stitch { check_run {placement power_grid} }
  timing {
    if {[string match cts_* $::env(FLOW_MODE)]} {
      check_run -allow {STA-9761 STA-9764} clocked
    } else {
      check_run {clocked timed}
    }
  }
}
source flow/$stage.tcl
