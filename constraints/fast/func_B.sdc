# The 1,228.8 MHz grade: the release's constraints with clk_a at 813.8 ps, the crossing bound at one
# clk_a period (810 ps), and the datapath port budgets at the same shares of the period as before
# clk_dp at rate B

# Clocks
create_clock -name clk_a -period 813.8 [get_ports clk_a]
set_clock_uncertainty -setup 27 [get_clocks clk_a]
set_clock_uncertainty -hold 8 [get_clocks clk_a]

create_clock -name clk_b -period 1356.3 [get_ports clk_b]
set_clock_uncertainty -setup 41 [get_clocks clk_b]
set_clock_uncertainty -hold 8 [get_clocks clk_b]

create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Functional mode: the scan muxes, clock gates and test clock muxes stay on their functional inputs.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan enable is low.
set_case_analysis 0 [get_ports scan_en]
# The tester clock is stopped outside test mode.
set_case_analysis 0 [get_ports scan_clk]
# Rate B: the clock mux holds its B enable, so only clk_b reaches clk_dp.
set_case_analysis 1 [get_pins u_clocks.u_clock_mux.u_root/B2]
# Rate B: the A enable stays low while rate B is applied.
set_case_analysis 0 [get_pins u_clocks.u_clock_mux.u_root/A2]

source constraints/common.sdc

# Ports
set dp_clock clk_b
set fabric_clock hclk
set loopback_input 610
set strobe_input 542
set tone_output 678
set rf_output 746
set ahb_budget 1250
set coef_budget 1130
set fabric_scan_budget 500
set dp_scan_budget 270
set crossing_bound 810
source constraints/ports.sdc

# Crossings
# clk_dp and hclk are asynchronous: handshakes, synchronizers and the coefficient lock are bounded to one clk_a period.
set_max_delay -ignore_clock_latency 810 -from [get_clocks clk_b] -to [get_clocks hclk]
# hclk to clk_dp: configuration and toggles, each read through a synchronizer or qualified by one.
set_max_delay -ignore_clock_latency 810 -from [get_clocks hclk] -to [get_clocks clk_b]
# The applied rate and the B enable reach the falling-edge synchronizers of the A side.
set_max_delay -ignore_clock_latency 810 -from [get_clocks clk_b] -to [get_clocks clk_a]
# The A enable returns to the B side through its synchronizer.
set_max_delay -ignore_clock_latency 810 -from [get_clocks clk_a] -to [get_clocks clk_b]
# hresetn reaches the clock mux reset synchronizers of the A side.
set_max_delay -ignore_clock_latency 810 -from [get_clocks hclk] -to [get_clocks clk_a]
# No hold requirement between asynchronous clocks: each receiving flop is a synchronizer or holds still while it is read.
set_false_path -hold -from [get_clocks clk_b] -to [get_clocks {clk_a hclk}]
# No hold requirement between asynchronous clocks, from the fabric side.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks {clk_a clk_b}]
# No hold requirement between asynchronous clocks, from the A side of the mux.
set_false_path -hold -from [get_clocks clk_a] -to [get_clocks clk_b]
