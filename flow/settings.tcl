# Layout settings by stage, sourced by every stage script

set design iqc_top
set build $::env(FLOW_BUILD)
set synth_netlist [file join [file dirname $build] synth synth.v]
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

proc read_libraries {} {
  global platform corner thresholds macro_masters
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach tag {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
  }
  foreach vt $thresholds {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
    }
  }
  foreach macro $macro_masters {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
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
