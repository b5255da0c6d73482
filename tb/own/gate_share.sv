// Clock-gate activity counters, bound into every clock gate and into the top level

// One gate: edges of its input clock, those with the gate enabled, and its output edges. An
// edge counts with the enables as they stood just before it, as the gate's latch holds them.
module iqc_gate_share_counter (
    input wire clk,
    input wire enable,
    input wire test_enable,
    input wire gated_clk
);

longint cycles = 0;
longint open_cycles = 0;
longint gated_edges = 0;
realtime from_ns = 0;
realtime to_ns = -1;

initial begin
    void'($value$plusargs("gate_share_from_ns=%f", from_ns));
    void'($value$plusargs("gate_share_to_ns=%f", to_ns));
end

function automatic bit in_window();
    return $realtime >= from_ns && (to_ns < 0 || $realtime < to_ns);
endfunction

always @(posedge clk) begin
    if (in_window()) begin
        cycles += 1;
        if (enable || test_enable)
            open_cycles += 1;
    end
end

always @(posedge gated_clk) begin
    if (in_window())
        gated_edges += 1;
end

final
    $display("GATE_SHARE %m cycles %0d open %0d gated_edges %0d", cycles, open_cycles, gated_edges);

endmodule

// The two clocks that gates sit on, so that each gate's clock can be named by its edge count
module iqc_gate_share_clocks (
    input wire clk_dp,
    input wire hclk
);

longint clk_dp_cycles = 0;
longint hclk_cycles = 0;
realtime from_ns = 0;
realtime to_ns = -1;

initial begin
    void'($value$plusargs("gate_share_from_ns=%f", from_ns));
    void'($value$plusargs("gate_share_to_ns=%f", to_ns));
end

always @(posedge clk_dp) begin
    if ($realtime >= from_ns && (to_ns < 0 || $realtime < to_ns))
        clk_dp_cycles += 1;
end

always @(posedge hclk) begin
    if ($realtime >= from_ns && (to_ns < 0 || $realtime < to_ns))
        hclk_cycles += 1;
end

final begin
    $display("GATE_SHARE_CLOCK clk_dp cycles %0d", clk_dp_cycles);
    $display("GATE_SHARE_CLOCK hclk cycles %0d", hclk_cycles);
end

endmodule

bind iqc_clock_gate iqc_gate_share_counter u_gate_share (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
);

bind iqc_top iqc_gate_share_clocks u_gate_share_clocks (
    .clk_dp (clk_dp),
    .hclk   (hclk)
);
