# The 1,228.8 MHz grade: the release's constraints with clk_a at 813.8 ps, the crossing bound at one
# clk_a period (810 ps), and the datapath port budgets at the same shares of the period as before
# Implementation constraints: both rates at once, test mode off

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

# Until the tree exists, clk_a and clk_b both pass the clock mux, so the tree is built for the two rates at once.
# Two generated clocks on the mux output stop the tree builder, so they are created only once the tree is built.
set dp_clock_a clk_a
set dp_clock_b clk_b
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  # clk_dp at rate A, created on the mux output once the tree exists
  create_generated_clock -name clk_dp_a -source [get_ports clk_a] -master_clock clk_a -combinational -add [get_pins u_clocks.u_clock_mux.u_root/Y]
  set_clock_uncertainty -setup 27 [get_clocks clk_dp_a]
  set_clock_uncertainty -hold 8 [get_clocks clk_dp_a]
  # clk_dp at rate B, likewise
  create_generated_clock -name clk_dp_b -source [get_ports clk_b] -master_clock clk_b -combinational -add [get_pins u_clocks.u_clock_mux.u_root/Y]
  set_clock_uncertainty -setup 41 [get_clocks clk_dp_b]
  set_clock_uncertainty -hold 8 [get_clocks clk_dp_b]
  # The masters stop just behind the mux output, where the generated clocks take over. Stopped on the
  # output pin itself they would no longer reach the generated clocks' source.
  set root_loads [get_pins -of_objects [get_nets -of_objects [get_pins u_clocks.u_clock_mux.u_root/Y]] -filter "direction == input"]
  set_sense -type clock -stop_propagation -clocks [get_clocks {clk_a clk_b}] $root_loads
  # The mux passes one rate at a time.
  set_clock_groups -physically_exclusive -group [get_clocks clk_dp_a] -group [get_clocks clk_dp_b]
  set dp_clock_a clk_dp_a
  set dp_clock_b clk_dp_b
}

# Test mode off: shift is timed with its own constraints.
set_case_analysis 0 [get_ports test_mode]
# The tester clock is stopped outside test mode.
set_case_analysis 0 [get_ports scan_clk]

source constraints/common.sdc

# Ports at rate A, and the fabric ports
set dp_clock $dp_clock_a
set fabric_clock hclk
set loopback_input 367
set strobe_input 326
set tone_output 407
set rf_output 448
set ahb_budget 1250
set coef_budget 1130
set fabric_scan_budget 500
set dp_scan_budget 163
set crossing_bound 810
source constraints/ports.sdc

# Datapath ports at rate B
set rate_b [concat [at_mean_arrival $dp_clock_b] -add_delay]
set_input_delay {*}$rate_b -max 610 [get_ports {lb_data[*] lb_valid}]
set_input_delay {*}$rate_b -min 0 [get_ports {lb_data[*] lb_valid}]
set_input_delay {*}$rate_b -max 542 [get_ports tdd_strobe]
set_input_delay {*}$rate_b -min 0 [get_ports tdd_strobe]
set_output_delay {*}$rate_b -max 678 [get_ports {tone_data[*] tone_valid}]
set_output_delay {*}$rate_b -min 0 [get_ports {tone_data[*] tone_valid}]
set_output_delay {*}$rate_b -max 746 [get_ports {rf_chain[*] rf_lo_phase[*] rf_lb_en}]
set_output_delay {*}$rate_b -min 0 [get_ports {rf_chain[*] rf_lo_phase[*] rf_lb_en}]
set_input_delay {*}$rate_b -max 270 $dp_scan_inputs
set_input_delay {*}$rate_b -min 0 $dp_scan_inputs
set_output_delay {*}$rate_b -max 270 $dp_scan_outputs
set_output_delay {*}$rate_b -min 0 $dp_scan_outputs

# Scan enable is left free here, so that it is timed and buffered like any other net. One delay
# against clk_a times it into every tree, the other trees through the crossing bounds.
set_input_delay {*}[at_mean_arrival $dp_clock_a] -max 163 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival $dp_clock_a] -min 0 [get_ports scan_en]

# Crossings
# Clocks from different ports keep a bound of one clk_a period and no hold requirement, as in the sign-off modes.
# Before the tree this also bounds clk_dp paths from one rate to the other, which the mux never passes, at the shorter period.
set source_port [dict create clk_a clk_a clk_b clk_b hclk hclk]
if {$dp_clock_a ne "clk_a"} {
  dict set source_port clk_dp_a clk_a
  dict set source_port clk_dp_b clk_b
}
foreach from [dict keys $source_port] {
  foreach to [dict keys $source_port] {
    if {[dict get $source_port $from] eq [dict get $source_port $to]} continue
    if {$from in {clk_dp_a clk_dp_b} && $to in {clk_dp_a clk_dp_b}} continue
    set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks $from] -to [get_clocks $to]
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
  }
}

