// Coefficient store. Two register files hold the TX and RX taps of the four chains,
// written by the fit on clk_dp and read on hclk through the coefficient port. For each
// chain the hclk side stops new reads when the fit asks for the lock, lets the reads in
// flight drain, then grants the writes, and sets the chain's valid bit again only when
// the fit's completion toggle arrives.
module iqc_coef_store (
    // write side, clk_dp
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [3:0]  lock_req,
    output wire [3:0]  lock_grant,
    input  wire        coef_we,
    input  wire [4:0]  coef_waddr,
    input  wire [45:0] coef_wdata_tx,
    input  wire [45:0] coef_wdata_rx,
    input  wire        update_done_toggle,
    input  wire [1:0]  update_chain,

    // read side, hclk_int
    input  wire        hclk,
    input  wire        hrst_n,
    input  wire        dp_reset_h_n,
    input  wire        clear_valid,
    output wire [3:0]  coef_valid,
    input  wire        coef_rd_en,
    input  wire [4:0]  coef_rd_addr,
    output reg  [45:0] coef_rd_tx,
    output reg  [45:0] coef_rd_rx,
    output reg         coef_rd_valid,
    output reg  [3:0]  coef_ready
);

localparam IDLE    = 2'd0;
localparam DRAIN   = 2'd1;
localparam GRANT   = 2'd2;
localparam CLOSING = 2'd3;

wire        write_clk;
wire        read_clk;
wire        lock_rst_n;
wire [3:0]  request;
reg  [3:0]  request_prev;
wire        done_toggle;
reg         done_seen;
wire        done_event;
reg  [3:0]  grant;
reg  [3:0]  valid;

reg         read_en_q;
reg  [4:0]  read_addr_q;
wire        read_now;
reg         read_issued;
wire [45:0] read_tx;
wire [45:0] read_rx;

// write side
iqc_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (coef_we),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
);

iqc_sync #(
    .WIDTH (4)
) u_grant_sync (
    .clk      (clk),
    .reset_n  (rst_n),
    .data_in  (grant),
    .data_out (lock_grant)
);

// lock crossings into hclk
// The lock's hclk end is cleared by either reset, so a toggle that the datapath reset
// returns to 0 is never taken for a completion.
assign lock_rst_n = hrst_n & dp_reset_h_n;

iqc_sync #(
    .WIDTH (4)
) u_request_sync (
    .clk      (hclk),
    .reset_n  (lock_rst_n),
    .data_in  (lock_req),
    .data_out (request)
);

iqc_sync u_done_sync (
    .clk      (hclk),
    .reset_n  (lock_rst_n),
    .data_in  (update_done_toggle),
    .data_out (done_toggle)
);

always @(posedge hclk) begin
    if (!lock_rst_n) begin
        done_seen <= 1'b0;
        request_prev <= 4'd0;
    end else begin
        done_seen <= done_toggle;
        request_prev <= request;
    end
end

assign done_event = done_toggle ^ done_seen;

// per-chain lock
genvar chain;
generate
    for (chain = 0; chain < 4; chain = chain + 1) begin : lock
        reg  [1:0] state;
        reg        drain_left;
        wire       done_here;
        wire       withdrawn;
        wire       open_to_read;

        assign done_here = done_event & (update_chain == chain);

        // The request and the toggle cross in separate synchronizers and may land a
        // cycle apart, so a request counts as withdrawn only after two low cycles.
        assign withdrawn = ~request[chain] & ~request_prev[chain];

        always @(posedge hclk) begin
            if (!lock_rst_n) begin
                state <= IDLE;
                drain_left <= 1'b0;
                grant[chain] <= 1'b0;
            end else begin
                case (state)
                    IDLE: begin
                        if (request[chain]) begin
                            state <= DRAIN;
                            drain_left <= 1'b1;
                        end
                    end
                    DRAIN: begin
                        if (drain_left) begin
                            drain_left <= 1'b0;
                        end else begin
                            state <= GRANT;
                            grant[chain] <= 1'b1;
                        end
                    end
                    GRANT: begin
                        if (done_here) begin
                            state <= CLOSING;
                            grant[chain] <= 1'b0;
                        end else if (withdrawn) begin
                            state <= IDLE;
                            grant[chain] <= 1'b0;
                        end
                    end
                    default: begin
                        if (!request[chain]) begin
                            state <= IDLE;
                        end
                    end
                endcase
            end
        end

        // The synchronizers clear at once when the datapath reset asserts, so done_event
        // can pulse in that cycle. The lock reset keeps it from setting the valid bit.
        always @(posedge hclk) begin
            if (!hrst_n || clear_valid) begin
                valid[chain] <= 1'b0;
            end else if ((state == DRAIN) && !drain_left) begin
                valid[chain] <= 1'b0;
            end else if (lock_rst_n && (state == GRANT) && done_here) begin
                valid[chain] <= 1'b1;
            end
        end

        assign open_to_read = ((state == IDLE) & ~request[chain]) | (state == CLOSING);

        always @(posedge hclk) begin
            if (!hrst_n) begin
                coef_ready[chain] <= 1'b0;
            end else begin
                coef_ready[chain] <= valid[chain] & open_to_read & dp_reset_h_n;
            end
        end
    end
endgenerate

assign coef_valid = valid;

// read port
always @(posedge hclk) begin
    read_addr_q <= coef_rd_addr;
end

always @(posedge hclk) begin
    if (!hrst_n) begin
        read_en_q <= 1'b0;
        read_issued <= 1'b0;
    end else begin
        read_en_q <= coef_rd_en;
        read_issued <= read_now;
    end
end

assign read_now = read_en_q & coef_ready[read_addr_q[4:3]];

iqc_clock_gate u_read_gate (
    .clk         (hclk),
    .enable      (read_now),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
);

// coefficient files
iqc_sram_coef u_tx (
    .write_clk     (write_clk),
    .write_enable  (coef_we),
    .write_address (coef_waddr),
    .write_data    (coef_wdata_tx),
    .read_clk      (read_clk),
    .read_enable   (read_now),
    .read_address  (read_addr_q),
    .read_data     (read_tx)
);

iqc_sram_coef u_rx (
    .write_clk     (write_clk),
    .write_enable  (coef_we),
    .write_address (coef_waddr),
    .write_data    (coef_wdata_rx),
    .read_clk      (read_clk),
    .read_enable   (read_now),
    .read_address  (read_addr_q),
    .read_data     (read_rx)
);

// output flops
always @(posedge hclk) begin
    if (!hrst_n) begin
        coef_rd_valid <= 1'b0;
        coef_rd_tx <= 46'd0;
        coef_rd_rx <= 46'd0;
    end else begin
        coef_rd_valid <= read_issued;
        coef_rd_tx <= read_issued ? read_tx : 46'd0;
        coef_rd_rx <= read_issued ? read_rx : 46'd0;
    end
end

endmodule
