// Test clock mux: clk in functional modes, scan_clk when test_mode is high
module iqc_test_clock_mux (
    input  wire clk,
    input  wire scan_clk,
    input  wire test_mode,
    output wire clk_out
);

wire test_mode_n;

assign test_mode_n = ~test_mode;

AO22x2_ASAP7_75t_SL u_root (
    .A1 (clk),
    .A2 (test_mode_n),
    .B1 (scan_clk),
    .B2 (test_mode),
    .Y  (clk_out)
);

endmodule
