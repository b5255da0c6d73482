// Strobe to first tone sample, counted in clk_dp edges at the pins
`timescale 1ns/100fs

module strobe_to_tone_tb;

`include "bench_common.svh"

localparam int L_TONE = 12;
localparam int LIMIT = 16;
localparam int ARM_WAIT = 500;
localparam int TONE_WAIT = 200;

// Edge indices: the edge at which the strobe pin flop takes 1, and the edge after which tone_valid is 1
int strobe_edge = -1;
int tone_edge = -1;
logic strobe_sent = 1'b0;

// At a rising edge the pins still hold what the edge before left on them
always @(posedge `CLK_DP) begin
    if (strobe_sent && strobe_edge < 0 && tdd_strobe === 1'b1) begin
        strobe_edge = dp_edges;
    end
    if ($isunknown(tone_valid) && dp_rst_released > 0) begin
        fault("tone_valid is unknown");
    end
    if (tone_valid === 1'b1 && tone_edge < 0) begin
        tone_edge = dp_edges - 1;
        if (strobe_edge < 0) begin
            fault("tone_valid rose before the strobe");
        end
    end
end

initial begin
    int latency;

    reset_both();
    program_minimal_run(4'h1, 32'h0);

    // The sequencer arms the first tone within a few tens of edges of START
    repeat (ARM_WAIT) @(posedge `CLK_DP);
    strobe_sent = 1'b1;
    strobe_pulse();

    repeat (TONE_WAIT) @(posedge `CLK_DP);
    if (tone_edge < 0) begin
        fault($sformatf("no tone sample within %0d edges of the strobe", TONE_WAIT));
        verdict("strobe_to_tone", "none", $sformatf("%0d", LIMIT), 1'b0);
    end
    latency = tone_edge - strobe_edge;
    $display("MEASURE strobe_edge %0d", strobe_edge);
    $display("MEASURE tone_edge %0d", tone_edge);
    $display("MEASURE strobe_to_tone_cycles %0d", latency);
    $display("MEASURE l_tone_specified %0d", L_TONE);
    if (latency != L_TONE) begin
        fault($sformatf("strobe to tone is %0d edges, the specification fixes L_TONE at %0d", latency, L_TONE));
    end
    verdict("strobe_to_tone", $sformatf("%0d", latency), $sformatf("%0d", LIMIT), latency <= LIMIT);
end

endmodule
