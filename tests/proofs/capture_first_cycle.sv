// Mutant 93, step 4: in the capture unit's first cycle out of reset the sequencer is still in
// reset and sends no go.
module capture_first_cycle (
    input wire clk,
    input wire checking,
    input wire rst_run_n,
    input wire sequencer_rst_n,
    input wire capture_go
);

reg run_before = 1'b0;

always @(posedge clk) begin
    run_before <= rst_run_n;
end

always @(*) begin
    if (checking && rst_run_n && !run_before) begin
        assert (!sequencer_rst_n);
        assert (!capture_go);
    end
end

endmodule

bind capture_harness capture_first_cycle first_cycle (
    .clk             (clk),
    .checking        (checking),
    .rst_run_n       (rst_run_n),
    .sequencer_rst_n (u_sequencer.rst_n),
    .capture_go      (capture_go)
);
