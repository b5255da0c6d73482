// Behavioural model of the kit's fakeram7_64x256 macro (signal pins of its LEF)
module fakeram7_64x256 (
    output reg  [255:0] rd_out,
    input  wire [5:0]  addr_in,
    input  wire        we_in,
    input  wire [255:0] wd_in,
    input  wire        clk,
    input  wire        ce_in
);

reg [255:0] memory [0:63];

// Read data is defined only after a read edge, so a write or an idle edge leaves X.
always @(posedge clk) begin
    if (ce_in && we_in) begin
        memory[addr_in] <= wd_in;
        rd_out <= {256{1'bx}};
    end else if (ce_in) begin
        rd_out <= memory[addr_in];
    end else begin
        rd_out <= {256{1'bx}};
    end
end

endmodule
