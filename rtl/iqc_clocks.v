// Clocks and resets: the clk_dp mux, the hclk test mux, the reset synchronizers and
// the clock-running detector. The mux is reset only while both resets are asserted,
// so clk_dp keeps running through a reset of one domain.
module iqc_clocks (
    input  wire clk_a,
    input  wire clk_b,
    input  wire hclk,
    input  wire scan_clk,
    input  wire test_mode,
    input  wire dp_rst_n,
    input  wire hresetn,
    input  wire rate_applied,
    output wire clk_dp,
    output wire hclk_int,
    output wire rst_dp_n,
    output wire rst_h_dp_n,
    output wire rst_dp_h_n,
    output wire rst_h_n,
    output wire dp_clk_run
);

wire mux_rst_n;
wire monitor_rst_n;
reg  hresetn_held;

// hresetn copy for the other domains
// The port carries the full AHB input delay, so the clk_dp and clock mux synchronizers
// take it from an hclk flop, which also gives their asynchronous assert a clean edge.
always @(posedge hclk_int) begin
    hresetn_held <= hresetn;
end

// clock muxes
assign mux_rst_n = dp_rst_n | hresetn_held;

iqc_clock_mux u_clock_mux (
    .clk_a     (clk_a),
    .clk_b     (clk_b),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .select_b  (rate_applied),
    .mux_rst_n (mux_rst_n),
    .clk_out   (clk_dp)
);

iqc_test_clock_mux u_hclk_mux (
    .clk       (hclk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (hclk_int)
);

// reset synchronizers
iqc_reset_sync u_dp_reset (
    .clk         (clk_dp),
    .reset_n_in  (dp_rst_n),
    .reset_n_out (rst_dp_n)
);

iqc_reset_sync u_h_dp_reset (
    .clk         (clk_dp),
    .reset_n_in  (hresetn_held),
    .reset_n_out (rst_h_dp_n)
);

iqc_reset_sync u_dp_h_reset (
    .clk         (hclk_int),
    .reset_n_in  (dp_rst_n),
    .reset_n_out (rst_dp_h_n)
);

assign rst_h_n = hresetn;

// clk_dp running
assign monitor_rst_n = rst_dp_n | rst_h_dp_n;

iqc_clock_monitor u_clock_monitor (
    .clk         (clk_dp),
    .rst_n       (monitor_rst_n),
    .hclk        (hclk_int),
    .hrst_n      (hresetn),
    .clk_running (dp_clk_run)
);

endmodule
