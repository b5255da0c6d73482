// Glitch-free clk_dp mux of clk_a and clk_b, with scan_clk in test mode.
// Each side's enable passes two falling-edge flops of its own clock and waits for the
// other side's final enable to be low, so an enable only changes while its clock is low
// and one clock has stopped before the other starts. The mux reset selects clk_a through
// the same handshake.
module iqc_clock_mux (
    input  wire clk_a,
    input  wire clk_b,
    input  wire scan_clk,
    input  wire test_mode,
    input  wire select_b,
    input  wire mux_rst_n,
    output wire clk_out
);

reg reset_a_first;
reg reset_a_n;
reg reset_b_first;
reg reset_b_n;
reg enable_a_first;
reg enable_a;
reg enable_b_first;
reg enable_b;

// mux reset, on each source's falling edge
always @(negedge clk_a) begin
    reset_a_first <= mux_rst_n;
    reset_a_n <= reset_a_first;
end

always @(negedge clk_b) begin
    reset_b_first <= mux_rst_n;
    reset_b_n <= reset_b_first;
end

// clk_a side
always @(negedge clk_a) begin
    enable_a_first <= (~select_b | ~reset_a_n) & ~enable_b & ~test_mode;
    enable_a <= enable_a_first;
end

// clk_b side
always @(negedge clk_b) begin
    enable_b_first <= select_b & reset_b_n & ~enable_a & ~test_mode;
    enable_b <= enable_b_first;
end

// root
AO222x2_ASAP7_75t_SL u_root (
    .A1 (clk_a),
    .A2 (enable_a),
    .B1 (clk_b),
    .B2 (enable_b),
    .C1 (scan_clk),
    .C2 (test_mode),
    .Y  (clk_out)
);

endmodule
