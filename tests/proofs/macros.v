// Stand-ins for the kit's clock gate and the macros in the proofs

// The macros behind the gate are free, so its enable changes nothing here.
module ICGx1_ASAP7_75t_SL (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

assign GCLK = CLK;

endmodule

// Read data is left undriven, and the proof scripts make every undriven net free in every cycle.
// READ_DATA_ZERO holds the normal-equation macros' data at 0 instead, which only a planted-fault run
// uses: a counterexample with that data is also one of the free model, and is found far sooner.
module fakeregfile_64x64 (
    input  wire        wclk,
    input  wire        wen_in,
    input  wire [5:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in,
    input  wire        rclk,
    input  wire        ren_in,
    input  wire [5:0]  raddr_in,
    output wire [63:0] rdata_out
);

`ifdef READ_DATA_ZERO
assign rdata_out = 64'd0;
`endif

endmodule

module fakeram7_64x28 (
    input  wire        clk,
    input  wire        ce_in,
    input  wire        we_in,
    input  wire [5:0]  addr_in,
    input  wire [27:0] wd_in,
    output wire [27:0] rd_out
);

endmodule

module fakeram7_64x256 (
    input  wire         clk,
    input  wire         ce_in,
    input  wire         we_in,
    input  wire [5:0]   addr_in,
    input  wire [255:0] wd_in,
    output wire [255:0] rd_out
);

endmodule

module fakeram_256x64 (
    input  wire        clk,
    input  wire        ce_in,
    input  wire        we_in,
    input  wire [7:0]  addr_in,
    input  wire [63:0] wd_in,
    output wire [63:0] rd_out
);

endmodule
