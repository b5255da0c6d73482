// Two-flop synchronizer, unscanned
module iqc_sync #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire             reset_n,
    input  wire [WIDTH-1:0] data_in,
    output wire [WIDTH-1:0] data_out
);

reg [WIDTH-1:0] meta;
reg [WIDTH-1:0] stable;

always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
        meta <= {WIDTH{1'b0}};
        stable <= {WIDTH{1'b0}};
    end else begin
        meta <= data_in;
        stable <= meta;
    end
end

assign data_out = stable;

endmodule
