// Mutant 91, step 1: from its first reset on, the sequencer never asks the fit for an update and a solve together.
module fit_requests (
    input wire clk,
    input wire rst_n,
    input wire fit_update,
    input wire fit_solve
);

reg reset_seen = 1'b0;

always @(posedge clk) begin
    if (!rst_n) begin
        reset_seen <= 1'b1;
    end
end

always @(*) begin
    if (reset_seen) begin
        assert (!(fit_update && fit_solve));
    end
end

endmodule

bind iqc_sequencer fit_requests requests (
    .clk        (clk),
    .rst_n      (rst_n),
    .fit_update (fit_update),
    .fit_solve  (fit_solve)
);
