include = ["signoff/iqc_eco1.limits.toml", "signoff/iqc_modes.toml", "signoff/iqc_design.toml"]
design = "build/eco1/src/design.json"

# The patched copy's synthesis, and the ECO's layout made from the released database
[files]
synth = "build/eco1/synth/synth.v"
def = "build/eco1/final/final.def"
gds = "build/eco1/final/iqc_top.gds"

[frozen]
start = "build/final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "ECO 1 changes the sequencer's next-state logic on the routed release database"

# Size of the change. The patch edits the next state of 13 registers and reads 17: at most one
# gate on each edited D pin, one inverter for each register read through its QN, and ten gates for
# the rate-drop term and its select, so 40 cells. Their output nets, the 13 old D nets and the 17
# read nets make 70 nets whose pins change, and the router may move a few neighbours: 80.
[[goal]]
figure = "cells_added"
max = 40

[[goal]]
figure = "nets_rerouted"
max = 80

[[goal]]
figure = "cells_moved"
max = 0

# The rate-switch bound of the specification's section Rate changes
[[goal]]
figure = "bench_max_rate_apply_hclk_cycles"
max = 7

# The change's own fault: a dropped tone keeps its capture set, so the rate never applies
[[fault]]
name = "eco1_drop_keeps_set"
patch = "tests/faults/eco1_drop_keeps_set.patch"
fails = "bench:run/test=rate_drop,seed=12"
