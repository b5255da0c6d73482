# Holsworthy-IQC sign-off limits for the rectangular derivative at 1,105.92 MHz: the low-power
# build's limits on a plain 1.4:1 rectangle in place of the L

kind = "block"
kit = "asap7"

# About 49,000 placed cells are planned; synthesis settings alone move the count by half
cells = 98000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# IR budget per macro instance: capture banks while capturing, every other macro
[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_64x256 = 1.0
macro_mw.fakeregfile_64x64 = 1.0
macro_mw.fakeregfile_32x46 = 1.0
macro_mw.fakeram7_64x28 = 1.0

# Crossing bound: one clk_a period
[timing]
max_delay_ns = 0.9

# Clocks, by their port or any clock that the SDC derives from it
[[timing.clock]]
name = ["clk_a*"]
modes = ["func_A", "func_B", "shift"]
period_ns = 0.9042
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk_b*"]
modes = ["func_A", "func_B", "shift"]
period_ns = 1.3563
uncertainty_ns = [0.008, 0.041]

[[timing.clock]]
name = ["hclk*"]
modes = ["func_A", "func_B"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = ["scan_clk*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# A clock created at the clock mux output keeps its source's limits:
# clk_dp_a and clk_dp_b where both rates pass, clk_dp where one mode has one
[[timing.clock]]
name = ["clk_dp_a*"]
period_ns = 0.9042
uncertainty_ns = [0.008, 0.027]
optional = true

[[timing.clock]]
name = ["clk_dp_b*"]
period_ns = 1.3563
uncertainty_ns = [0.008, 0.041]
optional = true

[[timing.clock]]
name = ["clk_dp"]
modes = ["func_A"]
period_ns = 0.9042
uncertainty_ns = [0.008, 0.027]
optional = true

[[timing.clock]]
name = ["clk_dp"]
modes = ["func_B"]
period_ns = 1.3563
uncertainty_ns = [0.008, 0.041]
optional = true

[[timing.clock]]
name = ["clk_dp"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]
optional = true

# Datapath ports in func_A, against clk_a
[[timing.port]]
name = ["lb_data*", "lb_valid"]
modes = ["func_A"]
input_ns = [0.0, 0.407]

[[timing.port]]
name = ["tdd_strobe"]
modes = ["func_A"]
input_ns = [0.0, 0.362]

[[timing.port]]
name = ["tone_data*", "tone_valid"]
modes = ["func_A"]
output_ns = [0.0, 0.452]

[[timing.port]]
name = ["rf_chain*", "rf_lo_phase*", "rf_lb_en"]
modes = ["func_A"]
output_ns = [0.0, 0.497]
load_ff = 10

# Datapath ports in func_B, against clk_b
[[timing.port]]
name = ["lb_data*", "lb_valid"]
modes = ["func_B"]
input_ns = [0.0, 0.610]

[[timing.port]]
name = ["tdd_strobe"]
modes = ["func_B"]
input_ns = [0.0, 0.542]

[[timing.port]]
name = ["tone_data*", "tone_valid"]
modes = ["func_B"]
output_ns = [0.0, 0.678]

[[timing.port]]
name = ["rf_chain*", "rf_lo_phase*", "rf_lb_en"]
modes = ["func_B"]
output_ns = [0.0, 0.746]
load_ff = 10

# Fabric ports, against hclk; hresetn is released on hclk, as AHB has it
[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hresetn", "hreadyout", "hresp", "hrdata*", "irq"]
modes = ["func_A", "func_B"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = ["coef_*"]
modes = ["func_A", "func_B"]
input_ns = [0.0, 1.13]
output_ns = [0.0, 1.13]

# Every port, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Throughput and latency, from the testbench's FIGURE lines
[[goal]]
figure = "bench_max_set_read_cycles"
max = 3072

[[goal]]
figure = "bench_max_result_latency_cycles"
max = 3600

[[goal]]
figure = "bench_max_strobe_to_tone_cycles"
max = 16

# Outline: a 1.4:1 rectangle at 54% utilization of the derivative's netlist. The low-power build's
# 7,083 um2 of placed cells and 10,743 um2 of macros give a core of about 33,000 um2 and a die of
# about 217 x 156 um (33,900 um2); the goal allows 2% over that
[[goal]]
figure = "die_area_um2"
max = 34600

# Workload power at TT, macros' fixed budgets included: the release has 53.1 mW, of which 35.2 mW
# are macros (30.0 mW of budgets and 5.2 mW from the macros' Liberty) and 13.9 mW clock tree and
# flip-flops
[[goal]]
figure = "power_mw"
max = 48.0

# The power of everything but the macros, recorded: 17.9 mW in the release
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
