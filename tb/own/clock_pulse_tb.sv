// clk_dp high and low phases across rate switches requested at random points under traffic
`timescale 1ns/100fs

module clock_pulse_tb;

`include "bench_common.svh"

localparam real LIMIT_NS = `PULSE_LIMIT_NS;
localparam real RATE_SPLIT_NS = 0.565;
localparam int MIN_RATE_CHANGES = 4;
localparam int STROBE_EDGES = 2600;
localparam int LOOPBACK_DELAY = 6;
localparam real APPLY_LIMIT_NS = 20000.0;

`include "clock_phases.svh"

int rate_changes = 0;

task automatic clock_rate_changed(input int rate);
    rate_changes++;
    $display("MEASURE rate_change %0d at %0.3f ns", rate_changes, $realtime);
endtask

// Loopback: each tone sample returns six clk_dp cycles later
logic [31:0] loop_data [0:LOOPBACK_DELAY-1];
logic        loop_valid [0:LOOPBACK_DELAY-1];

always @(posedge `CLK_DP) begin
    loop_data[0] <= tone_data;
    loop_valid[0] <= tone_valid;
    for (int stage = 1; stage < LOOPBACK_DELAY; stage++) begin
        loop_data[stage] <= loop_data[stage - 1];
        loop_valid[stage] <= loop_valid[stage - 1];
    end
    lb_data <= #(DRIVE_DELAY) loop_data[LOOPBACK_DELAY - 1];
    lb_valid <= #(DRIVE_DELAY) (loop_valid[LOOPBACK_DELAY - 1] === 1'b1);
end

// Strobes at a fixed interval
logic traffic = 1'b0;

initial begin
    wait (traffic);
    forever begin
        repeat (STROBE_EDGES) @(posedge `CLK_DP);
        strobe_pulse();
    end
end

initial begin
    real duration_ns;
    realtime end_time;
    logic [31:0] data;
    logic [31:0] status;
    logic rate;
    int requests;
    realtime wait_start;

    if (!$value$plusargs("duration_ns=%f", duration_ns)) begin
        duration_ns = 60000.0;
    end

    clk_b_drift = 1'b1;
    reset_both();
    program_minimal_run(4'hF, 32'h0);
    traffic = 1'b1;

    // Rate requests at random points, each held until clk_dp has taken it, with register and table reads
    rate = 1'b0;
    requests = 0;
    end_time = $realtime + duration_ns;
    while ($realtime < end_time) begin
        repeat ($urandom_range(20, 400)) @(posedge hclk);
        rate = ~rate;
        requests++;
        ahb_write(CTRL, rate ? CTRL_RATE_B : 32'h0);
        wait_start = $realtime;
        do begin
            ahb_read(TONE_BASE + 12'(4 * $urandom_range(0, 7)), data);
            ahb_read(STATUS, status);
        end while (status[6] !== rate && $realtime - wait_start < APPLY_LIMIT_NS);
        if (status[6] !== rate) begin
            fault($sformatf("rate request %0d not applied within %0.0f ns", requests, APPLY_LIMIT_NS));
        end
    end

    $display("MEASURE rate_requests %0d", requests);
    $display("MEASURE rate_changes_seen %0d", rate_changes);
    report_phases();
    if (rate_changes < MIN_RATE_CHANGES) begin
        fault($sformatf("only %0d rate changes reached clk_dp, at least %0d are needed", rate_changes, MIN_RATE_CHANGES));
    end
    verdict("clock_pulse", $sformatf("%0.1f", 1000.0 * narrowest_phase()),
            $sformatf("%0.5g", 1000.0 * LIMIT_NS), narrowest_phase() >= LIMIT_NS);
end

endmodule
