include = ["signoff/iqc_fast.limits.toml", "signoff/iqc_design.toml"]
design = "build/fast/src/design.json"

# The grade's copy, synthesis and layout
[files]
synth = "build/fast/synth/synth.v"
def = "build/fast/final/final.def"
gds = "build/fast/final/iqc_top.gds"

# The grade takes the release's place in the chip: the same outline, pins and pin order
[frozen]
start = "build/final/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1,228.8 MHz grade drops into the release's place in the chip, pin for pin"

# Modes at the grade's clock
[[mode]]
name = "func_A"
sdc = ["constraints/fast/func_A.sdc"]

[[mode]]
name = "func_B"
sdc = ["constraints/fast/func_B.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fast/shift.sdc"]

# Scan ports: a fifth of the chain clock's period in the functional modes, and 2 ns against
# scan_clk in shift
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func_A"]
input_ns = [0.0, 0.163]
output_ns = [0.0, 0.163]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func_B"]
input_ns = [0.0, 0.27]
output_ns = [0.0, 0.27]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Port-visible latencies equal to the release's, in clk_dp cycles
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

# The grade review's fault that the bench can catch: a strobe during the gap after a rate change
# that is neither started nor counted
[[fault]]
name = "g2_gap_strobe_not_counted"
patch = "tests/faults/g2_gap_strobe_not_counted.patch"
fails = "bench:run/test=rate_drop,seed=12"

# The same fault, caught by the sweep of strobes across the clk_dp pause of a switch
[[fault]]
name = "g2_gap_strobe_not_counted_pause_sweep"
patch = "tests/faults/g2_gap_strobe_not_counted.patch"
fails = "bench:run/test=modeswitch,seed=4"
