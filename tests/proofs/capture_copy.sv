// Mutant 93, step 3: the sequencer's copy of the busy flag is 0 wherever a rate change or the end
// of RUN_ABORT reads it.
module capture_copy (
    input wire clk,
    input wire rst_n,
    input wire capture_busy_q,
    input wire rate_point,
    input wire abort_end_point
);

reg reset_seen = 1'b0;

always @(posedge clk) begin
    if (!rst_n) begin
        reset_seen <= 1'b1;
    end
end

always @(*) begin
    if (reset_seen) begin
        if (rate_point) assert (!capture_busy_q);
        if (abort_end_point) assert (!capture_busy_q);
    end
end

endmodule

// rate_point: tone engine IDLE, or ARMED without a start, at an idle point of the run
bind iqc_sequencer capture_copy copy (
    .clk             (clk),
    .rst_n           (rst_n),
    .capture_busy_q  (capture_busy_q),
    .rate_point      (engine_idle && run_idle_point),
    .abort_end_point (run_state == RUN_ABORT && run_timer >= 3'd3)
);
