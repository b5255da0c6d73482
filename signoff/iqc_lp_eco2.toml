include = ["signoff/iqc_lp_eco2.limits.toml", "signoff/iqc_modes.toml", "signoff/iqc_design.toml"]
design = "build/eco2/src/design.json"

# The patched copy's synthesis, and the ECO's layout made from the low-power build's database
[files]
synth = "build/eco2/synth/synth.v"
def = "build/eco2/final/final.def"
gds = "build/eco2/final/iqc_top.gds"

# A change in metal alone: every cell, place and fill of the level's routed database stays, and
# its clock tree with it but for the one spare flop that the change clocks as the drain count's
# fifth bit, which the edit takes nearest first and names in its report
[frozen]
start = "build/lp/final/final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
except = ["spare_c31_dff_1"]
reason = "ECO 2 takes spare cells of the low-power build's routed database in metal alone; the spare flop it uses joins an ungated clk_dp leaf as drain[4], off the scan chains"

# Size of the change: 15 spare cells drive 15 new nets, and they read or move pins of 14
# standing nets (seven register outputs, three D nets, the reset, tone_running in either polarity
# and the clock leaf). Each cluster whose spares are taken loses pins from its tie net, five
# clusters at most, so 34 nets change pins, and the router may move a few neighbours: 45.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 45

# Port-visible latencies equal to the low-power build's, in clk_dp cycles
[[goal]]
figure = "bench_min_strobe_to_tone_cycles"
min = 12

[[goal]]
figure = "bench_max_strobe_to_tone_cycles"
max = 12

[[goal]]
figure = "bench_min_set_read_cycles"
min = 1024

[[goal]]
figure = "bench_max_set_read_cycles"
max = 1536

[[goal]]
figure = "bench_min_result_latency_cycles"
min = 862

[[goal]]
figure = "bench_max_result_latency_cycles"
max = 862

# The rate-switch bound of ECO 1
[[goal]]
figure = "bench_max_rate_apply_hclk_cycles"
max = 7

# The hold-off's own run. The bench has its twelve runs already, so it counts for coverage and
# mutants here and runs with the strobe-interval sweep of scripts/eco2_checks.mk.
[[extra_bench]]
top = "iqc_tb"
files = [
  "build/eco2/src/tb/iqc_tb_pkg.sv",
  "build/eco2/src/tb/iqc_ahb_master.sv",
  "build/eco2/src/tb/iqc_ahb_checker.sv",
  "build/eco2/src/tb/iqc_loopback.sv",
  "build/eco2/src/tb/iqc_tone_monitor.sv",
  "build/eco2/src/tb/iqc_coef_reader.sv",
  "build/eco2/src/tb/iqc_port_checker.sv",
  "build/eco2/src/tb/iqc_tb.sv"
]
plusargs = ["+test=strobe_interval +seed=13"]

# The change's own fault: the hold-off one edge short arms a deferred third capture at tv + 13,
# while the last loopback sample of the stopped tone is still due at tv + 14
[[fault]]
name = "eco2_holdoff_short"
patch = "tests/faults/eco2_holdoff_short.patch"
command = "make strobe-interval-eco2 STROBE_ARGS='--seeds 13 --interval'"
says = "CHECK strobe_interval FAIL"
