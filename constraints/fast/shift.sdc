# The 1,228.8 MHz grade: the release's constraints with clk_a at 813.8 ps, the crossing bound at one
# clk_a period (810 ps), and the datapath port budgets at the same shares of the period as before
# Scan shift on scan_clk

# Clocks
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

create_clock -name clk_a -period 813.8 [get_ports clk_a]
set_clock_uncertainty -setup 27 [get_clocks clk_a]
set_clock_uncertainty -hold 8 [get_clocks clk_a]

create_clock -name clk_b -period 1356.3 [get_ports clk_b]
set_clock_uncertainty -setup 41 [get_clocks clk_b]
set_clock_uncertainty -hold 8 [get_clocks clk_b]

# Test mode: scan_clk drives the clk_dp root and the hclk test mux.
set_case_analysis 1 [get_ports test_mode]
# Shift: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# The test mux passes scan_clk to the hclk tree, so hclk itself is held low.
set_case_analysis 0 [get_ports hclk]
# In test mode the clock mux holds both enables low, so only scan_clk reaches clk_dp.
set_case_analysis 0 [get_pins u_clocks.u_clock_mux.u_root/A2]
# As above, for the B side.
set_case_analysis 0 [get_pins u_clocks.u_clock_mux.u_root/B2]

source constraints/common.sdc

# Ports, all against scan_clk, with a fifth of its period outside
set dp_clock scan_clk
set fabric_clock scan_clk
set loopback_input 2000
set strobe_input 2000
set tone_output 2000
set rf_output 2000
set ahb_budget 2000
set coef_budget 2000
set fabric_scan_budget 2000
set dp_scan_budget 2000
set crossing_bound 810
source constraints/ports.sdc

# Crossings
# The applied rate and hresetn reach the clock mux synchronizers, which run on the falling edges of clk_a and clk_b.
# In test mode neither side of the mux reads the other's enable, so clk_a and clk_b share no path.
set_max_delay -ignore_clock_latency 810 -from [get_clocks scan_clk] -to [get_clocks {clk_a clk_b}]
# No hold requirement into the synchronizers of the clock mux.
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks {clk_a clk_b}]
