// Behavioural stand-ins for the kit cells that the wrappers instantiate
module ICGx1_ASAP7_75t_SL (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

reg enable_latch;

always @(*) begin
    if (!CLK) begin
        enable_latch = ENA | SE;
    end
end

assign GCLK = CLK & enable_latch;

endmodule

module AO222x2_ASAP7_75t_SL (
    input  wire A1,
    input  wire A2,
    input  wire B1,
    input  wire B2,
    input  wire C1,
    input  wire C2,
    output wire Y
);

assign Y = (A1 & A2) | (B1 & B2) | (C1 & C2);

endmodule

module AO22x2_ASAP7_75t_SL (
    input  wire A1,
    input  wire A2,
    input  wire B1,
    input  wire B2,
    output wire Y
);

assign Y = (A1 & A2) | (B1 & B2);

endmodule
