// AHB-Lite slave with the control, status and configuration registers, and the
// hclk ends of the crossings to clk_dp. The address phase is decoded straight
// into the registered response, so register transfers complete with zero wait
// states and ERROR starts with hreadyout low. Table and PERF accesses go to the
// sequencer over a toggle bridge and hold hreadyout low until it answers.
module iqc_ahb (
    input  wire         hclk,
    input  wire         hrst_n,
    input  wire         dp_reset_h_n,
    input  wire         dp_clk_run,

    // AHB-Lite slave
    input  wire         hsel,
    input  wire [11:0]  haddr,
    input  wire [1:0]   htrans,
    input  wire         hwrite,
    input  wire [2:0]   hsize,
    input  wire [31:0]  hwdata,
    input  wire         hready,
    output reg          hreadyout,
    output reg          hresp,
    output reg  [31:0]  hrdata,
    output reg          irq,

    // configuration, stable while BUSY, qualified by start_toggle
    output wire [6:0]   cfg_tone_count,
    output wire [3:0]   cfg_chain_mask,
    output wire [15:0]  cfg_settle_a,
    output wire [15:0]  cfg_settle_b,
    output wire [17:0]  cfg_guard_a,
    output wire [17:0]  cfg_guard_b,
    output wire [15:0]  cfg_cond_thresh,
    output wire [31:0]  cfg_pivot_floor,

    // run control to clk_dp
    output reg          start_toggle,
    output reg          abort_toggle,
    output reg          rate_request,

    // table bridge, hclk end (addr, wdata, write qualified by the toggle)
    output reg          bridge_req_toggle,
    output reg          bridge_write,
    output reg  [11:0]  bridge_addr,
    output reg  [31:0]  bridge_wdata,
    input  wire         bridge_ack_toggle,
    input  wire [31:0]  bridge_rdata,
    input  wire         bridge_error,

    // events and status from clk_dp
    input  wire         done_toggle,
    input  wire         done_aborted,
    input  wire [3:0]   done_fit_fail,
    input  wire         rate_applied,
    input  wire [3:0]   chain_active,
    input  wire [2:0]   strobe_miss_gray,

    // coefficient store
    input  wire [3:0]   coef_valid,
    output reg          clear_valid
);

// Word addresses
localparam [9:0] ADDR_CTRL        = 10'h000;
localparam [9:0] ADDR_STATUS      = 10'h001;
localparam [9:0] ADDR_TONE_COUNT  = 10'h002;
localparam [9:0] ADDR_CHAIN_MASK  = 10'h003;
localparam [9:0] ADDR_SETTLE_A    = 10'h004;
localparam [9:0] ADDR_SETTLE_B    = 10'h005;
localparam [9:0] ADDR_GUARD_A     = 10'h006;
localparam [9:0] ADDR_GUARD_B     = 10'h007;
localparam [9:0] ADDR_COND_THRESH = 10'h008;
localparam [9:0] ADDR_PIVOT_FLOOR = 10'h009;
localparam [9:0] ADDR_COEF_VALID  = 10'h00A;
localparam [9:0] ADDR_STROBES     = 10'h00B;
localparam [9:0] ADDR_PERF0       = 10'h00C;
localparam [9:0] ADDR_PERF1       = 10'h00D;

// Data-phase states
localparam [2:0] PHASE_READY  = 3'd0;
localparam [2:0] PHASE_WAIT   = 3'd1;
localparam [2:0] PHASE_ERROR  = 3'd2;
localparam [2:0] PHASE_WDATA  = 3'd3;
localparam [2:0] PHASE_BRIDGE = 3'd4;

localparam [5:0] BRIDGE_LIMIT = 6'd39;

reg  [2:0]  phase;
reg         write_phase;
reg         reg_write;
reg  [9:0]  data_word;
reg  [9:0]  held_word;
reg         held_write;
reg         held_bad_size;
reg  [5:0]  bridge_timer;

reg         ctrl_irq_en;
reg  [6:0]  tone_count;
reg  [3:0]  chain_mask;
reg  [15:0] settle_a;
reg  [15:0] settle_b;
reg  [17:0] guard_a;
reg  [17:0] guard_b;
reg  [15:0] cond_thresh;
reg  [31:0] pivot_floor;

reg         status_busy;
reg         status_done;
reg         status_start_err;
reg         status_fit_fail;
reg         status_aborted;
reg  [3:0]  chain_fail;
reg  [15:0] strobes_missed;

reg         done_seen;
reg         ack_seen;
reg  [2:0]  miss_last;
reg         rate_seen;

wire        done_sync;
wire        ack_sync;
wire [3:0]  chain_sync;
wire [2:0]  miss_gray_sync;
wire        rate_sync;

assign cfg_tone_count = tone_count;
assign cfg_chain_mask = chain_mask;
assign cfg_settle_a = settle_a;
assign cfg_settle_b = settle_b;
assign cfg_guard_a = guard_a;
assign cfg_guard_b = guard_b;
assign cfg_cond_thresh = cond_thresh;
assign cfg_pivot_floor = pivot_floor;

// Synchronizers from clk_dp
iqc_sync u_done_sync (
    .clk      (hclk),
    .reset_n  (dp_reset_h_n),
    .data_in  (done_toggle),
    .data_out (done_sync)
);

iqc_sync u_ack_sync (
    .clk      (hclk),
    .reset_n  (dp_reset_h_n),
    .data_in  (bridge_ack_toggle),
    .data_out (ack_sync)
);

iqc_sync #(.WIDTH(4)) u_chain_sync (
    .clk      (hclk),
    .reset_n  (dp_reset_h_n),
    .data_in  (chain_active),
    .data_out (chain_sync)
);

iqc_sync #(.WIDTH(3)) u_miss_sync (
    .clk      (hclk),
    .reset_n  (dp_reset_h_n),
    .data_in  (strobe_miss_gray),
    .data_out (miss_gray_sync)
);

// The applied rate survives a reset of either domain alone, so its copy here
// is never cleared.
iqc_sync u_rate_sync (
    .clk      (hclk),
    .reset_n  (1'b1),
    .data_in  (rate_applied),
    .data_out (rate_sync)
);

// Events from clk_dp
wire done_event = (done_sync != done_seen) && dp_reset_h_n;
wire ack_event = (ack_sync != ack_seen) && dp_reset_h_n;
wire bridge_outstanding = bridge_req_toggle != ack_seen;
wire dp_open = dp_reset_h_n && dp_clk_run;

// Missed-strobe count, Gray to binary
wire [2:0] miss_count;
assign miss_count[2] = miss_gray_sync[2];
assign miss_count[1] = miss_gray_sync[2] ^ miss_gray_sync[1];
assign miss_count[0] = miss_gray_sync[2] ^ miss_gray_sync[1] ^ miss_gray_sync[0];
wire [2:0]  miss_delta = miss_count - miss_last;
wire [16:0] strobes_sum = {1'b0, strobes_missed} + {14'd0, miss_delta};

// Transfer source: the live address phase, or the one held over a wait state
reg         accept;
reg         live_bad_size;
wire        from_wait = phase == PHASE_WAIT;
reg  [9:0]  xfer_word;
reg         xfer_write;
reg         xfer_bad_size;

// Kept as one combinational block: written as continuous assignments, this
// decode was evaluated a cycle late by the cycle-based simulator in the
// top-level bench, which shifted every register transfer by a cycle.
always @(*) begin
    accept = hsel && htrans[1] && hready;
    live_bad_size = (hsize != 3'd2) || (haddr[1:0] != 2'b00);
    xfer_word = from_wait ? held_word : haddr[11:2];
    xfer_write = from_wait ? held_write : hwrite;
    xfer_bad_size = from_wait ? held_bad_size : live_bad_size;
end

// Address decode
wire is_register = xfer_word <= ADDR_STROBES;
wire is_config = (xfer_word >= ADDR_TONE_COUNT) && (xfer_word <= ADDR_PIVOT_FLOOR);
wire is_read_only = (xfer_word == ADDR_COEF_VALID) || (xfer_word == ADDR_STROBES);
wire is_perf = (xfer_word == ADDR_PERF0) || (xfer_word == ADDR_PERF1);
wire is_tone = xfer_word[9:6] == 4'h4;
wire is_result = xfer_word[9];
wire is_mapped = is_register || is_perf || is_tone || is_result;

// Transfer outcome
wire write_refused = is_read_only || is_perf || is_result || (is_config && status_busy);
wire tone_refused = status_busy || !dp_open || bridge_outstanding;
wire read_refused = !is_register && (!dp_open || bridge_outstanding);
wire xfer_error = xfer_bad_size || !is_mapped || (xfer_write && (write_refused || (is_tone && tone_refused))) || (!xfer_write && read_refused);
wire xfer_bridge_read = !xfer_write && !is_register;
wire xfer_tone_write = xfer_write && is_tone;

// Register read data
reg [31:0] read_value;

always @(*) begin
    case (xfer_word)
        ADDR_CTRL: read_value = {28'd0, ctrl_irq_en, rate_request, 2'b00};
        ADDR_STATUS: read_value = {16'd0, chain_sync, chain_fail, status_aborted, rate_sync, ~dp_reset_h_n, dp_clk_run, status_fit_fail, status_start_err, status_done, status_busy};
        ADDR_TONE_COUNT: read_value = {25'd0, tone_count};
        ADDR_CHAIN_MASK: read_value = {28'd0, chain_mask};
        ADDR_SETTLE_A: read_value = {16'd0, settle_a};
        ADDR_SETTLE_B: read_value = {16'd0, settle_b};
        ADDR_GUARD_A: read_value = {14'd0, guard_a};
        ADDR_GUARD_B: read_value = {14'd0, guard_b};
        ADDR_COND_THRESH: read_value = {16'd0, cond_thresh};
        ADDR_PIVOT_FLOOR: read_value = pivot_floor;
        ADDR_COEF_VALID: read_value = {28'd0, coef_valid};
        ADDR_STROBES: read_value = {16'd0, strobes_missed};
        default: read_value = 32'd0;
    endcase
end

// TONE write check: F a nonzero multiple of 1024 and not -2^19
wire tone_word_ok = (hwdata[9:0] == 10'd0) && (hwdata[19:10] != 10'd0) && (hwdata[19:10] != 10'h200);

// Data-phase events
wire data_end = (phase == PHASE_READY) && hready;
wire apply_write = data_end && reg_write;
wire decode_now = (data_end && accept && !write_phase) || from_wait;
wire bridge_timeout = bridge_timer == BRIDGE_LIMIT;

// Response and data phase
always @(posedge hclk) begin
    if (!hrst_n) begin
        phase <= PHASE_READY;
        hreadyout <= 1'b1;
        hresp <= 1'b0;
        hrdata <= 32'd0;
        write_phase <= 1'b0;
        reg_write <= 1'b0;
        data_word <= 10'd0;
        held_word <= 10'd0;
        held_write <= 1'b0;
        held_bad_size <= 1'b0;
        bridge_timer <= 6'd0;
    end else begin
        case (phase)
            PHASE_READY: begin
                if (hready) begin
                    hresp <= 1'b0;
                    hrdata <= 32'd0;
                    reg_write <= 1'b0;
                    write_phase <= 1'b0;
                    if (accept && write_phase) begin
                        phase <= PHASE_WAIT;
                        hreadyout <= 1'b0;
                        held_word <= haddr[11:2];
                        held_write <= hwrite;
                        held_bad_size <= live_bad_size;
                    end
                end
            end

            PHASE_ERROR: begin
                phase <= PHASE_READY;
                hreadyout <= 1'b1;
                hresp <= 1'b1;
            end

            PHASE_WDATA: begin
                if (!tone_word_ok || !dp_open) begin
                    phase <= PHASE_ERROR;
                    hresp <= 1'b1;
                end else begin
                    phase <= PHASE_BRIDGE;
                    bridge_timer <= 6'd0;
                end
            end

            PHASE_BRIDGE: begin
                bridge_timer <= bridge_timer + 6'd1;
                if (!dp_reset_h_n || bridge_timeout || (ack_event && bridge_error)) begin
                    phase <= PHASE_ERROR;
                    hresp <= 1'b1;
                end else if (ack_event) begin
                    phase <= PHASE_READY;
                    hreadyout <= 1'b1;
                    if (!write_phase) begin
                        hrdata <= bridge_rdata;
                    end
                end
            end

            default: begin
                phase <= PHASE_READY;
                hreadyout <= 1'b1;
                hresp <= 1'b0;
            end
        endcase

        // decode of a new transfer overrides the completion above
        if (decode_now) begin
            data_word <= xfer_word;
            write_phase <= xfer_write;
            reg_write <= 1'b0;
            hrdata <= 32'd0;
            if (xfer_error) begin
                phase <= PHASE_ERROR;
                hreadyout <= 1'b0;
                hresp <= 1'b1;
            end else if (xfer_tone_write) begin
                phase <= PHASE_WDATA;
                hreadyout <= 1'b0;
                hresp <= 1'b0;
            end else if (xfer_bridge_read) begin
                phase <= PHASE_BRIDGE;
                hreadyout <= 1'b0;
                hresp <= 1'b0;
                bridge_timer <= 6'd0;
            end else begin
                phase <= PHASE_READY;
                hreadyout <= 1'b1;
                hresp <= 1'b0;
                reg_write <= xfer_write;
                if (!xfer_write) begin
                    hrdata <= read_value;
                end
            end
        end
    end
end

// Bridge request
wire bridge_send_read = decode_now && !xfer_error && xfer_bridge_read;
wire bridge_send_write = (phase == PHASE_WDATA) && tone_word_ok && dp_open;

always @(posedge hclk) begin
    if (!hrst_n || !dp_reset_h_n) begin
        bridge_req_toggle <= 1'b0;
        ack_seen <= 1'b0;
        bridge_write <= 1'b0;
        bridge_addr <= 12'd0;
        bridge_wdata <= 32'd0;
    end else begin
        ack_seen <= ack_sync;
        if (bridge_send_read) begin
            bridge_req_toggle <= ~bridge_req_toggle;
            bridge_write <= 1'b0;
            bridge_addr <= {xfer_word, 2'b00};
        end
        if (bridge_send_write) begin
            bridge_req_toggle <= ~bridge_req_toggle;
            bridge_write <= 1'b1;
            bridge_addr <= {data_word, 2'b00};
            bridge_wdata <= hwdata;
        end
    end
end

// CTRL, START and ABORT
wire ctrl_write = apply_write && (data_word == ADDR_CTRL);
wire start_checks = (tone_count >= 7'd8) && (tone_count <= 7'd64) && (chain_mask != 4'd0) && dp_open;
wire start_accept = ctrl_write && hwdata[0] && !status_busy && start_checks;
wire start_refuse = ctrl_write && hwdata[0] && !(!status_busy && start_checks);
wire abort_send = ctrl_write && hwdata[1] && status_busy;

always @(posedge hclk) begin
    if (!hrst_n) begin
        ctrl_irq_en <= 1'b0;
        rate_request <= rate_sync;
    end else if (ctrl_write) begin
        ctrl_irq_en <= hwdata[3];
        rate_request <= hwdata[2];
    end
end

always @(posedge hclk) begin
    if (!hrst_n || !dp_reset_h_n) begin
        start_toggle <= 1'b0;
        abort_toggle <= 1'b0;
    end else begin
        if (start_accept) begin
            start_toggle <= ~start_toggle;
        end
        if (abort_send) begin
            abort_toggle <= ~abort_toggle;
        end
    end
end

// Configuration registers, refused while BUSY at decode
always @(posedge hclk) begin
    if (!hrst_n) begin
        tone_count <= 7'd0;
        chain_mask <= 4'd0;
        settle_a <= 16'd64;
        settle_b <= 16'd48;
        guard_a <= 18'd8192;
        guard_b <= 18'd6144;
        cond_thresh <= 16'h8000;
        pivot_floor <= 32'd448;
    end else if (apply_write) begin
        case (data_word)
            ADDR_TONE_COUNT: tone_count <= hwdata[6:0];
            ADDR_CHAIN_MASK: chain_mask <= hwdata[3:0];
            ADDR_SETTLE_A: settle_a <= hwdata[15:0];
            ADDR_SETTLE_B: settle_b <= hwdata[15:0];
            ADDR_GUARD_A: guard_a <= hwdata[17:0];
            ADDR_GUARD_B: guard_b <= hwdata[17:0];
            ADDR_COND_THRESH: cond_thresh <= hwdata[15:0];
            ADDR_PIVOT_FLOOR: pivot_floor <= hwdata;
            default: ;
        endcase
    end
end

// STATUS
wire status_write = apply_write && (data_word == ADDR_STATUS);

always @(posedge hclk) begin
    if (!hrst_n) begin
        status_busy <= 1'b0;
        status_done <= 1'b0;
        status_start_err <= 1'b0;
        status_fit_fail <= 1'b0;
        status_aborted <= 1'b0;
        chain_fail <= 4'd0;
        done_seen <= 1'b0;
    end else begin
        done_seen <= done_sync;

        // write one to clear
        if (status_write && hwdata[1]) begin
            status_done <= 1'b0;
        end
        if (status_write && hwdata[2]) begin
            status_start_err <= 1'b0;
        end
        if (status_write && hwdata[3]) begin
            status_fit_fail <= 1'b0;
        end
        if (status_write && hwdata[7]) begin
            status_aborted <= 1'b0;
        end

        // run start
        if (start_refuse) begin
            status_start_err <= 1'b1;
        end
        if (start_accept) begin
            status_busy <= 1'b1;
            status_done <= 1'b0;
            status_fit_fail <= 1'b0;
            status_aborted <= 1'b0;
            chain_fail <= 4'd0;
        end

        // done event
        if (done_event && status_busy) begin
            status_busy <= 1'b0;
            chain_fail <= done_fit_fail;
            if (done_aborted) begin
                status_aborted <= 1'b1;
            end else begin
                status_done <= 1'b1;
            end
            if (done_fit_fail != 4'd0) begin
                status_fit_fail <= 1'b1;
            end
        end

        // datapath reset ends the run
        if (!dp_reset_h_n) begin
            done_seen <= 1'b0;
            status_busy <= 1'b0;
            if (status_busy) begin
                status_aborted <= 1'b1;
            end
        end
    end
end

// Missed strobes
always @(posedge hclk) begin
    if (!hrst_n) begin
        strobes_missed <= 16'd0;
        miss_last <= 3'd0;
    end else if (!dp_reset_h_n) begin
        miss_last <= 3'd0;
    end else begin
        miss_last <= miss_count;
        if (start_accept) begin
            strobes_missed <= 16'd0;
        end else if (strobes_sum[16]) begin
            strobes_missed <= 16'hFFFF;
        end else begin
            strobes_missed <= strobes_sum[15:0];
        end
    end
end

// Applied rate change clears the coefficient valid bits
always @(posedge hclk) begin
    if (!hrst_n) begin
        rate_seen <= rate_sync;
        clear_valid <= 1'b0;
    end else begin
        rate_seen <= rate_sync;
        clear_valid <= rate_sync != rate_seen;
    end
end

// Interrupt
always @(posedge hclk) begin
    if (!hrst_n) begin
        irq <= 1'b0;
    end else begin
        irq <= ctrl_irq_en && status_done;
    end
end

endmodule
