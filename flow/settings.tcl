# Layout settings by stage, sourced by every stage script

set design iqc_top
set build $::env(FLOW_BUILD)
set synth_netlist [file join [file dirname $build] synth synth.v]
set place_dir [file join [file dirname $build] place]
set layout_dir [file join [file dirname $build] layout]
set platform $::env(FLOW_HOME)/platforms/asap7
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

# Libraries
set corner SS
set thresholds {LVT RVT SLVT}
set macro_masters {fakeram_256x64 fakeram7_64x256 fakeram7_64x28 fakeregfile_64x64 fakeregfile_32x46}
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# Floorplan
set target_utilization 0.54
set placement_growth 1.06
set aspect_ratio 1.4
set core_margin 1.08
set notch_pin_setback 0.15
set macro_halo_x 1.08
set macro_halo_y 0.54
set bank_channel 8.64
set bank_row_gap 0
set bank_group_gap 0.078
set tap_distance 25
set tap_cell TAPCELL_ASAP7_75t_R
set horizontal_pin_layer M4
set vertical_pin_layer M5

# Power grid
set rail_layers {M1 M2}
set strap_layers {M5 M6 M7}
set power_only_layers {M8 M9}

# Placement
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set signal_layers M2-M7
set clock_layers M4-M7
set placement_density 0.60
set placement_seed 1

# Clock tree
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_skew_target 60
set clock_port_buffer BUFx4_ASAP7_75t_SL
set clock_trunk_layers M5-M7
set clock_trunk_rule clock_trunk
set clock_trunk_spacing {M1:M4 *1 M5:M7 *2 M8:M9 *1}

# Repair behind the tree. Slew and load keep 10% in hand for what sign-off's extraction adds.
set repair_corners {SS FF}
set slew_margin 10
set cap_margin 10
set setup_margin 10
set hold_margin 10
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_buffer_percent 40

# Routing
set routing_adjustment 0.25
set bottom_routing_layer M2
set top_routing_layer M7

# Fill
set filler_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# ECO on the routed database: the flow constraints, then shift, where both trees run on scan_clk
set eco_passes {flow shift}
set eco_setup_margin 5
# Hold keeps about twice its uncertainty in hand at FF, since one extraction stands for every corner.
set eco_hold_margin 15

# Final database and reports
set report_corners {SS TT FF}
set picture_width 600

# Scan
set scan_chains 16
set fabric_scan_chains {0 1}
set scan_flops {DFFHQNx1_ASAP7_75t_* DFFHQNx2_ASAP7_75t_* DFFHQNx3_ASAP7_75t_*}
# Flops that drive asynchronous resets or the clock mux stay off the chains
set unscanned {u_clocks.u_clock_mux.* u_clocks.hresetn_held* u_clocks.u_dp_reset.* u_clocks.u_h_dp_reset.* u_clocks.u_dp_h_reset.*}
set synchronizer_first_stages {*.meta$* *.meta\[*}

# Timing report
set report_modes {func_A func_B}
set report_paths 20

# Timing corners: one session reads one corner, or several for repair
proc read_libraries {{corners {}}} {
  global platform corner thresholds macro_masters
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach tag {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
  }
  if {![llength $corners]} { set corners [list $corner] }
  set option {}
  if {[llength $corners] > 1} { define_corners {*}$corners }
  foreach each $corners {
    if {[llength $corners] > 1} { set option [list -corner $each] }
    foreach vt $thresholds {
      foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
        read_liberty {*}$option $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $each]
      }
    }
    # The macros have a typical view alone. A session of several corners reads a copy for each,
    # under a library name of its own, since one name can be read only once.
    foreach macro $macro_masters {
      set view $platform/lib/NLDM/$macro.lib
      if {[llength $corners] > 1} {
        set view [corner_copy $view $macro ${macro}_$each]
      }
      read_liberty {*}$option $view
    }
  }
}

proc corner_copy {view library name} {
  global build
  file mkdir $build/liberty
  set source [open $view]
  set text [read $source]
  close $source
  set copy [open $build/liberty/$name.lib w]
  puts -nonewline $copy [regsub "library\\s*\\(\\s*$library\\s*\\)" $text "library ($name)"]
  close $copy
  return $build/liberty/$name.lib
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

proc set_parasitics {} {
  global platform
  source $platform/setRC.tcl
  # The platform gives M8 and M9 no resistance, which stops grid analysis: values from the extraction rules.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
}

proc check_supplies {} {
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}
