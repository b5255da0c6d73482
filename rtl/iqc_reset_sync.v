// Reset synchronizer: asynchronous assertion, release after two edges of clk
module iqc_reset_sync (
    input  wire clk,
    input  wire reset_n_in,
    output wire reset_n_out
);

reg meta;
reg stable;

always @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
        meta <= 1'b0;
        stable <= 1'b0;
    end else begin
        meta <= 1'b1;
        stable <= meta;
    end
end

assign reset_n_out = stable;

endmodule
