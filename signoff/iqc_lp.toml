include = ["signoff/iqc_lp.limits.toml", "signoff/iqc_modes.toml", "signoff/iqc_design.toml"]
design = "build/lp/src/design.json"

# The level's copy, synthesis and layout
[files]
synth = "build/lp/synth/synth.v"
def = "build/lp/final/final.def"
gds = "build/lp/final/iqc_top.gds"

# The low-power build takes the release's place in the chip: the same outline, pins and pin order
[frozen]
start = "build/final/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the low-power build drops into the release's place in the chip, pin for pin"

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
