// Clock-running detector: a divide-by-8 toggle on clk, watched from hclk
module iqc_clock_monitor (
    input  wire clk,
    input  wire rst_n,
    input  wire hclk,
    input  wire hrst_n,
    output reg  clk_running
);

reg  [2:0] divider;
wire       toggle_sync;
reg        toggle_seen;
reg  [3:0] idle_count;

// monitored side
always @(posedge clk) begin
    if (!rst_n) begin
        divider <= 3'd0;
    end else begin
        divider <= divider + 3'd1;
    end
end

// hclk side
iqc_sync u_toggle_sync (
    .clk      (hclk),
    .reset_n  (hrst_n),
    .data_in  (divider[2]),
    .data_out (toggle_sync)
);

// The toggle changes every 4 clk cycles (5.4 ns at clk_b), so a gap of 16 hclk cycles
// without a change means the clock has stopped.
always @(posedge hclk) begin
    if (!hrst_n) begin
        toggle_seen <= 1'b0;
        idle_count <= 4'd0;
        clk_running <= 1'b1;
    end else if (toggle_sync != toggle_seen) begin
        toggle_seen <= toggle_sync;
        idle_count <= 4'd0;
        clk_running <= 1'b1;
    end else if (idle_count == 4'd15) begin
        clk_running <= 1'b0;
    end else begin
        idle_count <= idle_count + 4'd1;
    end
end

endmodule
