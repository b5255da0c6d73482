include = ["signoff/iqc_rect.limits.toml", "signoff/iqc_modes.toml", "signoff/iqc_design.toml"]
# ECO 3's patched copy: the derivative's RTL, bench, model and cases
design = "build/eco3/src/design.json"

# The copy's own synthesis and the rectangle's layout
[files]
synth = "build/rect/synth/synth.v"
def = "build/rect/final/final.def"
gds = "build/rect/final/iqc_top.gds"

# Port-visible latencies equal to ECO 2's, in clk_dp cycles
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

# ECO 2's hold-off run and ECO 3's abort run, outside the bench's twelve runs as for ECO 2
[[extra_bench]]
top = "iqc_tb"
files = [
  "build/eco3/src/tb/iqc_tb_pkg.sv",
  "build/eco3/src/tb/iqc_ahb_master.sv",
  "build/eco3/src/tb/iqc_ahb_checker.sv",
  "build/eco3/src/tb/iqc_loopback.sv",
  "build/eco3/src/tb/iqc_tone_monitor.sv",
  "build/eco3/src/tb/iqc_coef_reader.sv",
  "build/eco3/src/tb/iqc_port_checker.sv",
  "build/eco3/src/tb/iqc_tb.sv"
]
plusargs = ["+test=strobe_interval +seed=13", "+test=abort_stopped_clock +seed=14"]

# ECO 2's own fault, on the RTL that the derivative shares: the hold-off one edge short arms a
# deferred third capture at tv + 13, while the last loopback sample is still due at tv + 14
[[fault]]
name = "eco2_holdoff_short"
patch = "tests/faults/eco2_holdoff_short.patch"
command = "make strobe-interval-eco2 STROBE_ARGS='--seeds 13 --interval'"
says = "CHECK strobe_interval FAIL"

# ECO 3's own fault: the sequencer takes the abort only in the cycle in which it arrives and only in
# an active run, so an ABORT that meets its run's start in one clk_dp cycle is lost
[[fault]]
name = "eco3_abort_same_cycle"
patch = "tests/faults/eco3_abort_same_cycle.patch"
command = "make abort-stopped-clock ABORT_SEEDS=1"
says = "CHECK abort_stopped_clock FAIL"
