// Behavioural model of the kit's fakeregfile_64x64 macro (signal pins of its LEF)
module fakeregfile_64x64 (
    output reg  [63:0] rdata_out,
    input  wire [5:0]  raddr_in,
    input  wire [5:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in,
    input  wire        wen_in,
    input  wire        ren_in,
    input  wire        wclk,
    input  wire        rclk
);

reg [63:0] memory [0:63];

// write port, bitwise mask
always @(posedge wclk) begin
    if (wen_in) begin
        memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
end

// A read that meets a write enable on its own address gives X, whichever clock the
// write port runs on, so a missing lock shows up in simulation.
always @(posedge rclk) begin
    if (!ren_in) begin
        rdata_out <= {64{1'bx}};
    end else if (wen_in && (waddr_in == raddr_in)) begin
        rdata_out <= {64{1'bx}};
    end else begin
        rdata_out <= memory[raddr_in];
    end
end

endmodule
