# Port delays of one mode, against the mean clock arrival at the port registers.
# The mode file sets dp_clock, fabric_clock and the budgets below (ps) before sourcing this file.

source /opt/signoff/sdc.tcl
set dp_arrival [at_mean_arrival $dp_clock]
set fabric_arrival [at_mean_arrival $fabric_clock]

# Loopback and TDD strobe
set_input_delay {*}$dp_arrival -max $loopback_input [get_ports {lb_data[*] lb_valid}]
set_input_delay {*}$dp_arrival -min 0 [get_ports {lb_data[*] lb_valid}]
set_input_delay {*}$dp_arrival -max $strobe_input [get_ports tdd_strobe]
set_input_delay {*}$dp_arrival -min 0 [get_ports tdd_strobe]

# Tone injection
set_output_delay {*}$dp_arrival -max $tone_output [get_ports {tone_data[*] tone_valid}]
set_output_delay {*}$dp_arrival -min 0 [get_ports {tone_data[*] tone_valid}]

# RF control
set_output_delay {*}$dp_arrival -max $rf_output [get_ports {rf_chain[*] rf_lo_phase[*] rf_lb_en}]
set_output_delay {*}$dp_arrival -min 0 [get_ports {rf_chain[*] rf_lo_phase[*] rf_lb_en}]

# AHB-Lite, with hresetn released on hclk
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*] irq}]
set_input_delay {*}$fabric_arrival -max $ahb_budget $ahb_inputs
set_input_delay {*}$fabric_arrival -min 0 $ahb_inputs
set_output_delay {*}$fabric_arrival -max $ahb_budget $ahb_outputs
set_output_delay {*}$fabric_arrival -min 0 $ahb_outputs

# Coefficient read port
set coef_inputs [get_ports {coef_rd_en coef_rd_addr[*]}]
set coef_outputs [get_ports {coef_rd_tx[*] coef_rd_rx[*] coef_rd_valid coef_ready[*]}]
set_input_delay {*}$fabric_arrival -max $coef_budget $coef_inputs
set_input_delay {*}$fabric_arrival -min 0 $coef_inputs
set_output_delay {*}$fabric_arrival -max $coef_budget $coef_outputs
set_output_delay {*}$fabric_arrival -min 0 $coef_outputs

# Scan chains 0 and 1 run through the hclk tree, chains 2 to 15 through the clk_dp tree
set fabric_scan_inputs [get_ports {scan_in[0] scan_in[1]}]
set fabric_scan_outputs [get_ports {scan_out[0] scan_out[1]}]
set dp_scan_inputs [get_ports {scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set dp_scan_outputs [get_ports {scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$fabric_arrival -max $fabric_scan_budget $fabric_scan_inputs
set_input_delay {*}$fabric_arrival -min 0 $fabric_scan_inputs
set_output_delay {*}$fabric_arrival -max $fabric_scan_budget $fabric_scan_outputs
set_output_delay {*}$fabric_arrival -min 0 $fabric_scan_outputs
set_input_delay {*}$dp_arrival -max $dp_scan_budget $dp_scan_inputs
set_input_delay {*}$dp_arrival -min 0 $dp_scan_inputs
set_output_delay {*}$dp_arrival -max $dp_scan_budget $dp_scan_outputs
set_output_delay {*}$dp_arrival -min 0 $dp_scan_outputs

# Datapath reset
set_input_delay {*}$dp_arrival 0 [get_ports dp_rst_n]
# dp_rst_n is asynchronous and reaches only reset synchronizers, so its arrival there is bounded instead of timed to a clock.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports dp_rst_n]
# The synchronizers release the reset on their own clocks, so the raw input has no hold requirement.
set_false_path -hold -from [get_ports dp_rst_n]
