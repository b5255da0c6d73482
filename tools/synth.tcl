# Synthesis of iqc_top at the slow corner
# Words: TOP OUT_DIR SDC THREADS RTL_FILE...

lassign $argv top out sdc threads
set rtl [lrange $argv 4 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
file mkdir $out

# Libraries: three thresholds at SS, the macros' views last since the first file sets the units
foreach vt {LVT RVT SLVT} {
  set tag [string map {VT ""} $vt]
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
foreach macro {fakeram_256x64 fakeram7_64x256 fakeram7_64x28 fakeregfile_64x64 fakeregfile_32x46} {
  read_liberty $lib_dir/$macro.lib
}
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef -library $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# DFFHQx4 has no scan twin, so the flops are kept to DFFHQN and swapped for SDFH after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Registers pair by name and polarity with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $threads

read_rtl -top $top {*}$rtl
link_design $top
read_sdc -read_dir /opt/signoff $sdc

synthesize -effort high -stages $out/stages -removed $out/removed.txt
write_netlist $out/synth.v

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
