// Design, clocks, resets and AHB-Lite transfers shared by the project's own benches

// clk_dp inside the design: the clock mux output in the RTL, the root cell's output net in a netlist
`ifndef CLK_DP
`define CLK_DP dut.u_clocks.clk_dp
`endif

// clk_a period and the clk_dp pulse limit, the release's unless the run defines a grade's
`ifndef CLK_A_PERIOD_NS
`define CLK_A_PERIOD_NS 0.9042
`endif
`ifndef PULSE_LIMIT_NS
`define PULSE_LIMIT_NS 0.452
`endif

localparam real CLK_A_HALF = `CLK_A_PERIOD_NS / 2.0;
localparam real CLK_B_HALF = 0.67815;
localparam real HCLK_HALF = 1.25;
localparam real SCAN_CLK_HALF = 5.0;
localparam real DRIVE_DELAY = 0.2;
localparam int BRIDGE_WAIT_LIMIT = 64;

// Register map
localparam logic [11:0] CTRL = 12'h000;
localparam logic [11:0] STATUS = 12'h004;
localparam logic [11:0] TONE_COUNT = 12'h008;
localparam logic [11:0] CHAIN_MASK = 12'h00C;
localparam logic [11:0] TONE_BASE = 12'h400;
localparam logic [31:0] CTRL_START = 32'h1;
localparam logic [31:0] CTRL_RATE_B = 32'h4;

logic        clk_a = 1'b0;
logic        clk_b = 1'b0;
logic        hclk = 1'b0;
logic        scan_clk = 1'b0;
logic        dp_rst_n = 1'b0;
logic [31:0] lb_data = 32'h0;
logic        lb_valid = 1'b0;
logic        tdd_strobe = 1'b0;
wire  [31:0] tone_data;
wire         tone_valid;
wire  [1:0]  rf_chain;
wire  [1:0]  rf_lo_phase;
wire         rf_lb_en;
logic        hsel = 1'b0;
logic [11:0] haddr = 12'h0;
logic [1:0]  htrans = 2'b00;
logic        hwrite = 1'b0;
logic [2:0]  hsize = 3'd2;
logic [31:0] hwdata = 32'h0;
wire         hready;
logic        hresetn = 1'b0;
wire         hreadyout;
wire         hresp;
wire  [31:0] hrdata;
wire         irq;
logic        coef_rd_en = 1'b0;
logic [4:0]  coef_rd_addr = 5'd0;
wire  [45:0] coef_rd_tx;
wire  [45:0] coef_rd_rx;
wire         coef_rd_valid;
wire  [3:0]  coef_ready;
logic        test_mode = 1'b0;
logic        scan_en = 1'b0;
logic [15:0] scan_in = 16'h0;
wire  [15:0] scan_out;

// One slave on the bus, so HREADY follows its HREADYOUT
assign hready = (hreadyout !== 1'b0);

iqc_top dut (
    .clk_a         (clk_a),
    .clk_b         (clk_b),
    .hclk          (hclk),
    .scan_clk      (scan_clk),
    .dp_rst_n      (dp_rst_n),
    .lb_data       (lb_data),
    .lb_valid      (lb_valid),
    .tdd_strobe    (tdd_strobe),
    .tone_data     (tone_data),
    .tone_valid    (tone_valid),
    .rf_chain      (rf_chain),
    .rf_lo_phase   (rf_lo_phase),
    .rf_lb_en      (rf_lb_en),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hresetn       (hresetn),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .hrdata        (hrdata),
    .irq           (irq),
    .coef_rd_en    (coef_rd_en),
    .coef_rd_addr  (coef_rd_addr),
    .coef_rd_tx    (coef_rd_tx),
    .coef_rd_rx    (coef_rd_rx),
    .coef_rd_valid (coef_rd_valid),
    .coef_ready    (coef_ready),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
);

// Functional clocks, each from a random phase; clocks_run low holds all three low
logic clocks_run = 1'b1;

initial begin
    #($urandom_range(0, 900) / 1000.0);
    forever begin
        #(CLK_A_HALF);
        clk_a = clocks_run ? ~clk_a : 1'b0;
    end
end

// clk_a and clk_b are exactly 3:2, so a bench that needs their phase relation swept sets
// clk_b_drift: one low phase of clk_b in 16 is then stretched by up to a half period.
logic clk_b_drift = 1'b0;

initial begin
    #($urandom_range(0, 1300) / 1000.0);
    forever begin
        #(CLK_B_HALF);
        clk_b = clocks_run ? ~clk_b : 1'b0;
        if (clk_b_drift && !clk_b && $urandom_range(0, 15) == 0) begin
            #($urandom_range(0, 678) / 1000.0);
        end
    end
end

initial begin
    #($urandom_range(0, 2500) / 1000.0);
    forever begin
        #(HCLK_HALF);
        hclk = clocks_run ? ~hclk : 1'b0;
    end
end

// Bench failures, counted and printed with their time
int errors = 0;

task automatic fault(input string text);
    errors++;
    if (errors <= 20) begin
        $display("FAULT at %0.3f ns: %s", $realtime, text);
    end
endtask

// Both resets from power-up at their minimum lengths: hresetn 8 hclk cycles, dp_rst_n 32 ns
realtime hresetn_released = 0;
realtime dp_rst_released = 0;

task automatic reset_both();
    dp_rst_n = 1'b0;
    hresetn = 1'b0;
    fork
        begin
            #32;
            dp_rst_n = 1'b1;
            dp_rst_released = $realtime;
        end
        begin
            repeat (8) @(posedge hclk);
            #(DRIVE_DELAY);
            hresetn = 1'b1;
            hresetn_released = $realtime;
        end
    join
endtask

// One AHB-Lite transfer, alone on the bus; error is 1 for an ERROR response
task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output logic error);
    int waits;

    @(posedge hclk);
    #(DRIVE_DELAY);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    hsize = 3'd2;

    @(posedge hclk);
    #(DRIVE_DELAY);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = write ? write_data : 32'h0;

    waits = 0;
    forever begin
        @(negedge hclk);
        if (hreadyout === 1'b1) begin
            break;
        end
        waits++;
        if (waits > BRIDGE_WAIT_LIMIT) begin
            fault($sformatf("AHB transfer to 0x%03h never ended", address));
            break;
        end
    end
    read_data = hrdata;
    error = hresp;
    @(posedge hclk);
endtask

task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;

    ahb_transfer(1'b1, address, data, unused, error);
    if (error !== 1'b0) begin
        fault($sformatf("write of 0x%08h to 0x%03h answered %b", data, address, error));
    end
endtask

task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;

    ahb_transfer(1'b0, address, 32'h0, data, error);
    if (error !== 1'b0) begin
        fault($sformatf("read of 0x%03h answered %b", address, error));
    end
endtask

// A run of the eight tones of the minimal case on the chains of the mask
logic [27:0] minimal_tones [0:63];

task automatic program_minimal_run(input logic [3:0] mask, input logic [31:0] control);
    logic [31:0] status;

    // Tables answer ERROR until the datapath reset has been released on both sides
    for (int poll = 0; poll < 100; poll++) begin
        ahb_read(STATUS, status);
        if (status[5] === 1'b0) begin
            break;
        end
    end
    if (status[5] !== 1'b0) begin
        fault("STATUS.DP_RESET stays set after the resets");
    end

    $readmemh("tests/cases/minimal/tones.hex", minimal_tones);
    for (int index = 0; index < 8; index++) begin
        ahb_write(TONE_BASE + 12'(4 * index), {4'h0, minimal_tones[index]});
    end
    ahb_write(TONE_COUNT, 32'd8);
    ahb_write(CHAIN_MASK, {28'h0, mask});
    ahb_write(CTRL, control | CTRL_START);
endtask

// A strobe held for four clk_dp cycles
task automatic strobe_pulse();
    @(posedge `CLK_DP);
    #(DRIVE_DELAY);
    tdd_strobe = 1'b1;
    repeat (4) @(posedge `CLK_DP);
    #(DRIVE_DELAY);
    tdd_strobe = 1'b0;
endtask

// Rising edges of clk_dp, counted from the first one after both resets
int dp_edges = 0;

always @(posedge `CLK_DP) begin
    dp_edges <= dp_edges + 1;
end

task automatic verdict(input string name, input string figure, input string limit, input logic pass);
    if (errors > 0) begin
        pass = 1'b0;
    end
    $display("VERDICT %s %s %s %s", name, pass ? "PASS" : "FAIL", figure, limit);
    $finish;
endtask
