include = ["signoff/iqc.limits.toml", "signoff/iqc_modes.toml", "signoff/iqc_design.toml"]
design = "design.json"

[files]
synth = "build/synth/synth.v"
def = "build/final/final.def"
gds = "build/final/iqc_top.gds"

# Faults
# Deliberate bugs for the serious findings of the design review, and the R8 read stall
[[fault]]
name = "r1_ready_at_update_start"
patch = "tests/faults/r1_ready_at_update_start.patch"
fails = "bench:run/test=coef_update,seed=7"

[[fault]]
name = "r2_late_hreset"
patch = "tests/faults/r2_late_hreset.patch"
fails = "bench:run/test=resets,seed=5"

[[fault]]
name = "r3_busy_from_datapath"
patch = "tests/faults/r3_busy_from_datapath.patch"
fails = "bench:run/test=status,seed=8"

[[fault]]
name = "r4_rate_mid_tone"
patch = "tests/faults/r4_rate_mid_tone.patch"
fails = "bench:run/test=modeswitch,seed=4"

[[fault]]
name = "r5_start_toggle_own_reset"
patch = "tests/faults/r5_start_toggle_own_reset.patch"
fails = "bench:run/test=handshake_resets,seed=6"

[[fault]]
name = "s1_valid_kept_on_rate_switch"
patch = "tests/faults/s1_valid_kept_on_rate_switch.patch"
fails = "bench:run/test=modeswitch,seed=4"

[[fault]]
name = "s2_load_first_entry_only"
patch = "tests/faults/s2_load_first_entry_only.patch"
fails = "bench:run/test=samefreq_band100,seed=10"

[[fault]]
name = "s4_no_wait_state"
patch = "tests/faults/s4_no_wait_state.patch"
fails = "bench:run/test=status,seed=8"

# The goals check can't be named as a catcher, and a failing bench leaves the goal
# unmeasured, so the stall is caught by the workload run's read-span check
[[fault]]
name = "r8_read_stall"
patch = "tests/faults/r8_read_stall.patch"
fails = "bench:run/test=workload,seed=1"

# Grade review G2 on the release: a strobe in the gap after a restart, neither started nor
# counted, caught by the sweep of strobes across the clk_dp pause of a switch
[[fault]]
name = "g2_gap_strobe_not_counted"
patch = "tests/faults/g2_gap_strobe_not_counted_release.patch"
fails = "bench:run/test=modeswitch,seed=4"
