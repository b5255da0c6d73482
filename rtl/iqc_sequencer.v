// Run control of a calibration on clk_dp. A run takes the chains of the mask
// lowest first and, for each, the tones 0 to TONE_COUNT-1: a tone is armed on a
// prefetched entry and a released set, started on the strobe, moved through its
// LO phases as the capture unit reports each slot, and finished by the solver's
// decision and result. The unit also owns the tone and results tables, the
// clk_dp end of the table bridge, the RF outputs and the applied-rate register.
module iqc_sequencer (
    input  wire         clk,
    input  wire         rst_dp_n,
    input  wire         rst_h_dp_n,
    input  wire         scan_en,

    // strobe pin and RF control pins
    input  wire         tdd_strobe,
    output reg  [1:0]   rf_chain,
    output reg  [1:0]   rf_lo_phase,
    output reg          rf_lb_en,

    // configuration from hclk, sampled when the start toggle arrives
    input  wire [6:0]   cfg_tone_count,
    input  wire [3:0]   cfg_chain_mask,
    input  wire [15:0]  cfg_settle_a,
    input  wire [15:0]  cfg_settle_b,
    input  wire [17:0]  cfg_guard_a,
    input  wire [17:0]  cfg_guard_b,
    input  wire [15:0]  cfg_cond_thresh,
    input  wire [31:0]  cfg_pivot_floor,

    // run control from hclk
    input  wire         start_toggle,
    input  wire         abort_toggle,
    input  wire         rate_request,

    // table bridge, clk_dp end
    input  wire         bridge_req_toggle,
    input  wire         bridge_write,
    input  wire [11:0]  bridge_addr,
    input  wire [31:0]  bridge_wdata,
    output reg          bridge_ack_toggle,
    output reg  [31:0]  bridge_rdata,
    output reg          bridge_error,

    // events and status to hclk
    output reg          done_toggle,
    output reg          done_aborted,
    output reg  [3:0]   done_fit_fail,
    output reg  [3:0]   chain_active,
    output reg  [2:0]   strobe_miss_gray,

    // applied rate, to the clock mux select and to hclk
    output reg          rate_applied,

    // every unit: drop the work of an aborted run
    output reg          run_abort,

    // tone generator
    output wire         tone_start,
    output reg  [19:0]  tone_freq,
    output reg  [7:0]   tone_amp,
    output reg          tone_stop,
    input  wire         tone_running,

    // capture unit
    output wire         capture_go,
    output reg          capture_set,
    output reg  [1:0]   capture_slot,
    output reg  [15:0]  capture_settle,
    input  wire         capture_done,
    input  wire         capture_done_set,
    input  wire [1:0]   capture_done_slot,
    input  wire         capture_busy,

    // correlator
    input  wire         slot_read_done,
    input  wire         slot_read_set,
    input  wire [1:0]   slot_read_slot,
    input  wire [15:0]  slot_span,

    // solver
    output reg          new_tone,
    output reg  [5:0]   tone_index,
    output reg  [1:0]   chain,
    output reg  [19:0]  solve_freq,
    output reg          deferred,
    output reg  [15:0]  cond_thresh,
    input  wire         decision_valid,
    input  wire         need_third,
    input  wire         result_valid,
    input  wire [255:0] result_entry,

    // fit
    output reg          fit_clear,
    output reg          fit_update,
    output reg  [47:0]  fit_b_tx,
    output reg  [47:0]  fit_b_rx,
    output reg  [19:0]  fit_freq,
    output reg          fit_solve,
    output reg  [31:0]  pivot_floor,
    input  wire         fit_busy,
    input  wire         fit_done,
    input  wire         fit_fail
);

// Edges from a slot's last sample pin edge to its capture_done
localparam [11:0] CAPTURE_LATENCY = 12'd3;
localparam [11:0] D_DECIDE = 12'd1280;

// fits when (cycles since the strobe at capture_done) <= GUARD - SETTLE - FIT_MARGIN
localparam [19:0] FIT_MARGIN = {8'd0, D_DECIDE} + 20'd1024 - {8'd0, CAPTURE_LATENCY};
localparam [11:0] DECIDE_BUDGET = D_DECIDE - CAPTURE_LATENCY - 12'd1;
localparam [15:0] SLOT1_SETTLE_CUT = {4'd0, CAPTURE_LATENCY} + 16'd1;

// Run states
localparam [2:0] RUN_IDLE  = 3'd0;
localparam [2:0] RUN_GAP   = 3'd1;
localparam [2:0] RUN_CHAIN = 3'd2;
localparam [2:0] RUN_TONES = 3'd3;
localparam [2:0] RUN_SOLVE = 3'd4;
localparam [2:0] RUN_ABORT = 3'd5;
localparam [2:0] RUN_END   = 3'd6;

// Tone states
localparam [3:0] TONE_IDLE         = 4'd0;
localparam [3:0] TONE_ARMED        = 4'd1;
localparam [3:0] TONE_SLOT0        = 4'd2;
localparam [3:0] TONE_SLOT1        = 4'd3;
localparam [3:0] TONE_DECIDE       = 4'd4;
localparam [3:0] TONE_SLOT2        = 4'd5;
localparam [3:0] TONE_STOP         = 4'd6;
localparam [3:0] TONE_DEFER_STOP   = 4'd7;
localparam [3:0] TONE_DEFER_ARMED  = 4'd8;

// Bridge states
localparam [1:0] BRIDGE_IDLE  = 2'd0;
localparam [1:0] BRIDGE_SERVE = 2'd1;
localparam [1:0] BRIDGE_READ  = 2'd2;

// LO phase codes
localparam [1:0] LO_0  = 2'd0;
localparam [1:0] LO_90 = 2'd1;
localparam [1:0] LO_45 = 2'd2;

// Either reset clears the unit. The combined reset is registered once, because
// it fans out to every flop of the unit.
reg rst_n;

always @(posedge clk) begin
    rst_n <= rst_dp_n && rst_h_dp_n;
end

// Synchronizers from hclk
wire start_sync;
wire abort_sync;
wire bridge_sync;
wire rate_request_sync;

iqc_sync u_start_sync (
    .clk      (clk),
    .reset_n  (rst_h_dp_n),
    .data_in  (start_toggle),
    .data_out (start_sync)
);

iqc_sync u_abort_sync (
    .clk      (clk),
    .reset_n  (rst_h_dp_n),
    .data_in  (abort_toggle),
    .data_out (abort_sync)
);

iqc_sync u_bridge_sync (
    .clk      (clk),
    .reset_n  (rst_h_dp_n),
    .data_in  (bridge_req_toggle),
    .data_out (bridge_sync)
);

// The request is a level that must not read as A while either side leaves reset.
iqc_sync u_rate_sync (
    .clk      (clk),
    .reset_n  (1'b1),
    .data_in  (rate_request),
    .data_out (rate_request_sync)
);

reg         start_seen;
reg         abort_seen;
reg         bridge_seen;

wire start_event = start_sync != start_seen;
wire abort_event = abort_sync != abort_seen;
wire bridge_event = bridge_sync != bridge_seen;

// Run registers
reg  [2:0]  run_state;
reg  [2:0]  run_timer;
reg  [6:0]  run_count;
reg  [3:0]  run_mask;
reg  [3:0]  mask_left;
reg  [15:0] run_settle_a;
reg  [15:0] run_settle_b;
reg  [17:0] run_guard_a;
reg  [17:0] run_guard_b;
reg  [3:0]  fail_bits;

// Tone registers
reg  [3:0]  tone_state;
reg         armed;
reg  [6:0]  arm_index;
reg  [6:0]  results_done;
reg  [27:0] next_entry;
reg         next_valid;
reg         prefetch_wait;
reg  [5:0]  tone_number;
reg         tone_deferred;
reg  [18:0] tone_cycles;
reg  [19:0] fit_limit;
reg         fits;
reg  [11:0] decide_left;
reg  [1:0]  pending;
reg         context_wait;
reg         update_pending;
reg  [1:0]  fit_hold;
reg  [1:0]  rf_chain_next;
reg  [1:0]  rf_lo_next;
reg         rf_lb_next;
reg         go_pulse;

// Sets
reg  [1:0]  set_open;
reg  [2:0]  set_started0;
reg  [2:0]  set_started1;
reg  [2:0]  set_read0;
reg  [2:0]  set_read1;
reg  [15:0] set_span0;
reg  [15:0] set_span1;
reg  [1:0]  set_free_last;
reg  [15:0] latency0;
reg  [15:0] latency1;

// Performance
reg  [15:0] worst_set_span;
reg  [15:0] worst_latency;
reg  [15:0] last_slot_span;
reg  [15:0] last_set_span;
reg  [15:0] latency_sample;
reg         latency_sample_valid;
reg         set_sample_valid;

// Bridge
reg  [1:0]  bridge_state;
reg  [9:0]  bridge_word;
reg         bridge_is_write;
reg  [27:0] bridge_data;
reg         bridge_from_tones;

// Strobe pin and edge
reg         strobe_pin;
reg         strobe_last;

always @(posedge clk) begin
    if (!rst_n) begin
        strobe_pin <= 1'b0;
        strobe_last <= 1'b0;
    end else begin
        strobe_pin <= tdd_strobe;
        strobe_last <= strobe_pin;
    end
end

wire strobe_rise = strobe_pin && !strobe_last;
assign tone_start = strobe_rise && armed;
assign capture_go = go_pulse || tone_start;

// Settle and guard of the applied rate. These registers follow the run copies
// and the applied rate three edges late, which is safe because no tone is armed
// within nine edges of a rate change or a run start.
reg  [15:0] settle;
reg  [19:0] guard_left;
reg  [15:0] settle_slot1;
reg  [15:0] settle_slot2;
reg  [19:0] rate_fit_limit;

reg rate_copy;

always @(posedge clk) begin
    rate_copy <= rate_applied;
end

reg  [19:0] guard_left_a;
reg  [19:0] guard_left_b;

always @(posedge clk) begin
    guard_left_a <= {2'b00, run_guard_a} - FIT_MARGIN;
    guard_left_b <= {2'b00, run_guard_b} - FIT_MARGIN;
end

always @(posedge clk) begin
    if (rate_copy) begin
        settle <= run_settle_b;
        guard_left <= guard_left_b;
    end else begin
        settle <= run_settle_a;
        guard_left <= guard_left_a;
    end
end

always @(posedge clk) begin
    if (settle > SLOT1_SETTLE_CUT) begin
        settle_slot1 <= settle - SLOT1_SETTLE_CUT;
    end else begin
        settle_slot1 <= 16'd0;
    end
    if (settle != 16'd0) begin
        settle_slot2 <= settle - 16'd1;
    end else begin
        settle_slot2 <= 16'd0;
    end
    rate_fit_limit <= guard_left - {4'd0, settle};
end

// Busy flags of the other units, registered at the input
reg tone_busy;
reg capture_busy_q;
reg fit_busy_q;

always @(posedge clk) begin
    if (!rst_n) begin
        tone_busy <= 1'b0;
        capture_busy_q <= 1'b0;
        fit_busy_q <= 1'b0;
    end else begin
        tone_busy <= tone_running;
        capture_busy_q <= capture_busy;
        fit_busy_q <= fit_busy;
    end
end

// Set state
wire set_free0 = !set_open[0] && (set_started0 == set_read0);
wire set_free1 = !set_open[1] && (set_started1 == set_read1);
wire arm_set_free = arm_index[0] ? set_free1 : set_free0;

// Run events
wire run_active = (run_state == RUN_GAP) || (run_state == RUN_CHAIN) || (run_state == RUN_TONES) || (run_state == RUN_SOLVE);
wire go_abort = abort_event && run_active;
wire result_take = result_valid && (run_state == RUN_TONES);
wire decision_take = decision_valid && (run_state == RUN_TONES) && (tone_state == TONE_DECIDE);
wire done_match = capture_done && (capture_done_set == capture_set) && (run_state == RUN_TONES);
wire slot0_done = done_match && (capture_done_slot == 2'd0) && (tone_state == TONE_SLOT0);
wire slot1_done = done_match && (capture_done_slot == 2'd1) && (tone_state == TONE_SLOT1);
wire slot2_done = done_match && (capture_done_slot == 2'd2) && (tone_state == TONE_SLOT2);
wire on_time = !decide_left[11];
wire third_now = need_third && fits && on_time;
// After a fit pulse, fit_busy is seen through its input flop only two edges
// after the pulse ends, so the pulse and those two cycles count as busy.
wire fit_idle = !fit_busy_q && (fit_hold == 2'b00) && !fit_clear && !fit_update && !fit_solve;

// Rate application at an idle point
wire rate_pending = rate_request_sync != rate_applied;
wire engine_idle = (tone_state == TONE_IDLE) || ((tone_state == TONE_ARMED) && !tone_start);
wire run_idle_point = (run_state == RUN_IDLE) || (run_state == RUN_GAP) || (run_state == RUN_CHAIN) || (run_state == RUN_TONES);
wire units_idle = !tone_busy && !tone_running && !capture_busy_q && fit_idle && set_free0 && set_free1;
wire own_idle = (pending == 2'd0) && !update_pending && !prefetch_wait && (bridge_state == BRIDGE_IDLE) && !bridge_event;
wire rate_apply = rate_pending && engine_idle && run_idle_point && units_idle && own_idle;
wire restart = rate_apply && run_active && !go_abort;
wire flush = go_abort || restart;

// Arming and chain end
wire can_arm = (run_state == RUN_TONES) && (tone_state == TONE_IDLE) && next_valid && (arm_index < run_count) && arm_set_free && !tone_busy && (pending != 2'd2) && !rate_pending;
wire chain_finished = (run_state == RUN_TONES) && (tone_state == TONE_IDLE) && (results_done == run_count) && !update_pending && fit_idle;
wire start_tone = tone_start && (tone_state == TONE_ARMED);

// Lowest chain left
reg [1:0] first_chain;

always @(*) begin
    if (mask_left[0]) begin
        first_chain = 2'd0;
    end else if (mask_left[1]) begin
        first_chain = 2'd1;
    end else if (mask_left[2]) begin
        first_chain = 2'd2;
    end else begin
        first_chain = 2'd3;
    end
end

// Handshake trackers
always @(posedge clk) begin
    if (!rst_n) begin
        start_seen <= 1'b0;
        abort_seen <= 1'b0;
    end else begin
        start_seen <= start_sync;
        abort_seen <= abort_sync;
    end
end

// Run control
always @(posedge clk) begin
    if (!rst_n) begin
        run_state <= RUN_IDLE;
        run_timer <= 3'd0;
        run_count <= 7'd0;
        run_mask <= 4'd0;
        mask_left <= 4'd0;
        run_settle_a <= 16'd0;
        run_settle_b <= 16'd0;
        run_guard_a <= 18'd0;
        run_guard_b <= 18'd0;
        cond_thresh <= 16'd0;
        pivot_floor <= 32'd0;
        fail_bits <= 4'd0;
        chain <= 2'd0;
        chain_active <= 4'd0;
        rf_chain_next <= 2'd0;
        done_toggle <= 1'b0;
        done_aborted <= 1'b0;
        done_fit_fail <= 4'd0;
        run_abort <= 1'b0;
        fit_clear <= 1'b0;
        fit_solve <= 1'b0;
    end else begin
        run_abort <= 1'b0;
        fit_clear <= 1'b0;
        fit_solve <= 1'b0;
        run_timer <= run_timer + 3'd1;

        case (run_state)
            RUN_IDLE: begin
                if (start_event) begin
                    run_state <= RUN_GAP;
                    run_timer <= 3'd0;
                    run_count <= cfg_tone_count;
                    run_mask <= cfg_chain_mask;
                    mask_left <= cfg_chain_mask;
                    run_settle_a <= cfg_settle_a;
                    run_settle_b <= cfg_settle_b;
                    run_guard_a <= cfg_guard_a;
                    run_guard_b <= cfg_guard_b;
                    cond_thresh <= cfg_cond_thresh;
                    pivot_floor <= cfg_pivot_floor;
                    fail_bits <= 4'd0;
                end
            end

            RUN_GAP: begin
                if (run_timer == 3'd7) begin
                    run_state <= RUN_CHAIN;
                end
            end

            RUN_CHAIN: begin
                run_state <= RUN_TONES;
                chain <= first_chain;
                rf_chain_next <= first_chain;
                mask_left[first_chain] <= 1'b0;
                chain_active <= 4'd1 << first_chain;
                fit_clear <= 1'b1;
            end

            RUN_TONES: begin
                if (chain_finished) begin
                    run_state <= RUN_SOLVE;
                    fit_solve <= 1'b1;
                end
            end

            RUN_SOLVE: begin
                if (fit_done) begin
                    fail_bits[chain] <= fit_fail;
                    chain_active <= 4'd0;
                    run_timer <= 3'd0;
                    if (mask_left != 4'd0) begin
                        run_state <= RUN_GAP;
                    end else begin
                        run_state <= RUN_END;
                        done_aborted <= 1'b0;
                        done_fit_fail <= fail_bits | ({3'd0, fit_fail} << chain);
                    end
                end
            end

            RUN_ABORT: begin
                if ((run_timer >= 3'd3) && !tone_busy && !capture_busy_q && fit_idle) begin
                    run_state <= RUN_END;
                    run_timer <= 3'd0;
                    done_aborted <= 1'b1;
                    done_fit_fail <= fail_bits;
                end
            end

            RUN_END: begin
                if (run_timer == 3'd7) begin
                    run_state <= RUN_IDLE;
                    done_toggle <= ~done_toggle;
                end
            end

            default: begin
                run_state <= RUN_IDLE;
            end
        endcase

        if (restart) begin
            run_state <= RUN_GAP;
            run_timer <= 3'd0;
            mask_left <= run_mask;
            fail_bits <= 4'd0;
            chain_active <= 4'd0;
            fit_clear <= 1'b0;
            fit_solve <= 1'b0;
        end

        if (go_abort) begin
            run_state <= RUN_ABORT;
            run_timer <= 3'd0;
            run_abort <= 1'b1;
            chain_active <= 4'd0;
            fit_clear <= 1'b0;
            fit_solve <= 1'b0;
        end
    end
end

// Tone engine
always @(posedge clk) begin
    if (!rst_n) begin
        tone_state <= TONE_IDLE;
        armed <= 1'b0;
        arm_index <= 7'd0;
        tone_freq <= 20'd0;
        tone_amp <= 8'd0;
        tone_number <= 6'd0;
        tone_deferred <= 1'b0;
        tone_stop <= 1'b0;
        go_pulse <= 1'b0;
        capture_set <= 1'b0;
        capture_slot <= 2'd0;
        capture_settle <= 16'd0;
        fit_limit <= 20'd0;
        fits <= 1'b0;
        decide_left <= 12'd0;
        rf_lo_next <= LO_0;
        rf_lb_next <= 1'b0;
    end else begin
        tone_stop <= 1'b0;
        go_pulse <= 1'b0;
        if (on_time) begin
            decide_left <= decide_left - 12'd1;
        end

        case (tone_state)
            TONE_IDLE: begin
                if (can_arm) begin
                    tone_state <= TONE_ARMED;
                    armed <= 1'b1;
                    arm_index <= arm_index + 7'd1;
                    tone_freq <= next_entry[19:0];
                    tone_amp <= next_entry[27:20];
                    tone_number <= arm_index[5:0];
                    tone_deferred <= 1'b0;
                    capture_set <= arm_index[0];
                    capture_slot <= 2'd0;
                    capture_settle <= settle;
                    fit_limit <= rate_fit_limit;
                end
            end

            TONE_ARMED: begin
                if (tone_start) begin
                    tone_state <= TONE_SLOT0;
                    armed <= 1'b0;
                    rf_lb_next <= 1'b1;
                    rf_lo_next <= LO_0;
                end
            end

            TONE_SLOT0: begin
                if (slot0_done) begin
                    tone_state <= TONE_SLOT1;
                    go_pulse <= 1'b1;
                    capture_slot <= 2'd1;
                    capture_settle <= settle_slot1;
                    rf_lo_next <= LO_90;
                end
            end

            TONE_SLOT1: begin
                if (slot1_done) begin
                    tone_state <= TONE_DECIDE;
                    fits <= !fit_limit[19] && ({1'b0, tone_cycles} <= fit_limit);
                    decide_left <= DECIDE_BUDGET;
                end
            end

            TONE_DECIDE: begin
                if (decision_take) begin
                    if (!need_third) begin
                        tone_state <= TONE_STOP;
                        tone_stop <= 1'b1;
                        rf_lb_next <= 1'b0;
                    end else if (third_now) begin
                        tone_state <= TONE_SLOT2;
                        go_pulse <= 1'b1;
                        capture_slot <= 2'd2;
                        capture_settle <= settle_slot2;
                        rf_lo_next <= LO_45;
                    end else begin
                        tone_state <= TONE_DEFER_STOP;
                        tone_stop <= 1'b1;
                        tone_deferred <= 1'b1;
                        rf_lb_next <= 1'b0;
                    end
                end
            end

            TONE_SLOT2: begin
                if (slot2_done) begin
                    tone_state <= TONE_STOP;
                    tone_stop <= 1'b1;
                    rf_lb_next <= 1'b0;
                end
            end

            TONE_STOP: begin
                if (!tone_busy) begin
                    tone_state <= TONE_IDLE;
                end
            end

            TONE_DEFER_STOP: begin
                if (!tone_busy) begin
                    tone_state <= TONE_DEFER_ARMED;
                    armed <= 1'b1;
                    capture_slot <= 2'd2;
                    capture_settle <= settle;
                end
            end

            TONE_DEFER_ARMED: begin
                if (tone_start) begin
                    tone_state <= TONE_SLOT2;
                    armed <= 1'b0;
                    rf_lb_next <= 1'b1;
                    rf_lo_next <= LO_45;
                end
            end

            default: begin
                tone_state <= TONE_IDLE;
                armed <= 1'b0;
            end
        endcase

        // a new chain starts from tone 0
        if (run_state == RUN_CHAIN) begin
            arm_index <= 7'd0;
        end

        if (flush) begin
            tone_state <= TONE_IDLE;
            armed <= 1'b0;
            arm_index <= 7'd0;
            go_pulse <= 1'b0;
            rf_lb_next <= 1'b0;
        end

        // stop a tone that is running or starting now
        if (go_abort && (tone_running || tone_start)) begin
            tone_stop <= 1'b1;
        end
    end
end

// Cycles since the strobe, saturating
always @(posedge clk) begin
    if (!rst_n) begin
        tone_cycles <= 19'd0;
    end else if (tone_start) begin
        tone_cycles <= 19'd1;
    end else if (tone_cycles != 19'h7FFFF) begin
        tone_cycles <= tone_cycles + 19'd1;
    end
end

// Tone entry prefetch
wire bridge_tone_access = (bridge_state == BRIDGE_SERVE) && (bridge_word[9:6] == 4'h4);
wire prefetch_issue = (run_state == RUN_TONES) && !next_valid && !prefetch_wait && (arm_index < run_count) && !bridge_tone_access;
wire [27:0] tone_read_data;

always @(posedge clk) begin
    if (!rst_n) begin
        next_entry <= 28'd0;
        next_valid <= 1'b0;
        prefetch_wait <= 1'b0;
    end else begin
        prefetch_wait <= prefetch_issue;
        if (prefetch_wait) begin
            next_entry <= tone_read_data;
            next_valid <= 1'b1;
        end
        if (can_arm || (run_state == RUN_CHAIN) || flush) begin
            next_valid <= 1'b0;
        end
        if (flush) begin
            prefetch_wait <= 1'b0;
        end
    end
end

// Results, solver context and fit update
always @(posedge clk) begin
    if (!rst_n) begin
        pending <= 2'd0;
        context_wait <= 1'b0;
        results_done <= 7'd0;
        new_tone <= 1'b0;
        tone_index <= 6'd0;
        solve_freq <= 20'd0;
        deferred <= 1'b0;
        update_pending <= 1'b0;
        fit_update <= 1'b0;
        fit_hold <= 2'b00;
        fit_b_tx <= 48'd0;
        fit_b_rx <= 48'd0;
        fit_freq <= 20'd0;
    end else begin
        new_tone <= 1'b0;
        fit_update <= 1'b0;
        fit_hold <= {fit_hold[0], fit_clear || fit_update || fit_solve};

        // pending results
        if (start_tone && !result_take) begin
            pending <= pending + 2'd1;
        end
        if (result_take && !start_tone) begin
            pending <= pending - 2'd1;
        end

        // solver context: the tone whose result is due next
        if (start_tone && ((pending == 2'd0) || ((pending == 2'd1) && result_take))) begin
            new_tone <= 1'b1;
            tone_index <= tone_number;
            solve_freq <= tone_freq;
            deferred <= 1'b0;
        end else if (start_tone) begin
            context_wait <= 1'b1;
        end else if (result_take && context_wait) begin
            new_tone <= 1'b1;
            context_wait <= 1'b0;
            tone_index <= tone_number;
            solve_freq <= tone_freq;
            deferred <= tone_deferred;
        end
        if (decision_take && !third_now && need_third && !context_wait) begin
            deferred <= 1'b1;
        end

        // result entry
        if (result_take) begin
            results_done <= results_done + 7'd1;
            update_pending <= 1'b1;
            fit_b_tx <= {result_entry[23:0], result_entry[47:24]};
            fit_b_rx <= {result_entry[71:48], result_entry[95:72]};
            fit_freq <= result_entry[243:224];
        end
        if (update_pending && fit_idle && !result_take) begin
            fit_update <= 1'b1;
            update_pending <= 1'b0;
        end

        if (run_state == RUN_CHAIN) begin
            results_done <= 7'd0;
        end

        if (flush) begin
            pending <= 2'd0;
            context_wait <= 1'b0;
            results_done <= 7'd0;
            update_pending <= 1'b0;
            fit_update <= 1'b0;
            new_tone <= 1'b0;
        end
    end
end

// Slot read reports, registered at the input because the correlator is far away
reg         read_done;
reg         read_set;
reg  [1:0]  read_slot;
reg  [15:0] read_span;

always @(posedge clk) begin
    if (!rst_n) begin
        read_done <= 1'b0;
        read_set <= 1'b0;
        read_slot <= 2'd0;
        read_span <= 16'd0;
    end else begin
        read_done <= slot_read_done && (run_state == RUN_TONES) && !go_abort;
        read_set <= slot_read_set;
        read_slot <= slot_read_slot;
        read_span <= slot_span;
    end
end

// Set tracking and read spans
wire [16:0] span_sum0 = {1'b0, set_span0} + {1'b0, read_span};
wire [16:0] span_sum1 = {1'b0, set_span1} + {1'b0, read_span};
wire read_set0 = read_done && !read_set;
wire read_set1 = read_done && read_set;
wire arm_set0 = can_arm && !arm_index[0];
wire arm_set1 = can_arm && arm_index[0];
wire tone_closed = ((tone_state == TONE_STOP) && !tone_busy) || flush;
wire start_slot0 = start_tone;
wire start_slot1 = (tone_state == TONE_SLOT0) && slot0_done;
wire start_slot2 = ((tone_state == TONE_DECIDE) && decision_take && third_now) || ((tone_state == TONE_DEFER_ARMED) && tone_start);

always @(posedge clk) begin
    if (!rst_n) begin
        set_open <= 2'b00;
        set_started0 <= 3'd0;
        set_started1 <= 3'd0;
        set_read0 <= 3'd0;
        set_read1 <= 3'd0;
        set_span0 <= 16'd0;
        set_span1 <= 16'd0;
        set_free_last <= 2'b11;
    end else begin
        set_free_last <= {set_free1, set_free0};

        // slots read
        if (read_set0) begin
            set_read0[read_slot] <= 1'b1;
            set_span0 <= span_sum0[16] ? 16'hFFFF : span_sum0[15:0];
        end
        if (read_set1) begin
            set_read1[read_slot] <= 1'b1;
            set_span1 <= span_sum1[16] ? 16'hFFFF : span_sum1[15:0];
        end

        // slots started
        if (!capture_set && start_slot0) begin
            set_started0[0] <= 1'b1;
        end
        if (!capture_set && start_slot1) begin
            set_started0[1] <= 1'b1;
        end
        if (!capture_set && start_slot2) begin
            set_started0[2] <= 1'b1;
        end
        if (capture_set && start_slot0) begin
            set_started1[0] <= 1'b1;
        end
        if (capture_set && start_slot1) begin
            set_started1[1] <= 1'b1;
        end
        if (capture_set && start_slot2) begin
            set_started1[2] <= 1'b1;
        end

        // set opened by arming, closed when its tone can take no more captures
        if (tone_closed) begin
            set_open[capture_set] <= 1'b0;
        end
        if (arm_set0) begin
            set_open[0] <= 1'b1;
            set_started0 <= 3'd0;
            set_read0 <= 3'd0;
            set_span0 <= 16'd0;
        end
        if (arm_set1) begin
            set_open[1] <= 1'b1;
            set_started1 <= 3'd0;
            set_read1 <= 3'd0;
            set_span1 <= 16'd0;
        end

        // an abort or a new run forgets the sets
        if (go_abort || ((run_state == RUN_IDLE) && start_event)) begin
            set_open <= 2'b00;
            set_started0 <= 3'd0;
            set_started1 <= 3'd0;
            set_read0 <= 3'd0;
            set_read1 <= 3'd0;
        end
    end
end

// Result latency counters, one a set, from its last capture_done. A counter
// starts at 2, so in the cycle of result_valid it already holds the edges up to
// the results write.
always @(posedge clk) begin
    if (!rst_n) begin
        latency0 <= 16'd0;
        latency1 <= 16'd0;
    end else begin
        if (capture_done && !capture_done_set) begin
            latency0 <= 16'd2;
        end else if (latency0 != 16'hFFFF) begin
            latency0 <= latency0 + 16'd1;
        end
        if (capture_done && capture_done_set) begin
            latency1 <= 16'd2;
        end else if (latency1 != 16'hFFFF) begin
            latency1 <= latency1 + 16'd1;
        end
    end
end

// Performance registers
wire [15:0] latency_now = tone_index[0] ? latency1 : latency0;
wire set0_released = set_free0 && !set_free_last[0] && (set_started0 != 3'd0);
wire set1_released = set_free1 && !set_free_last[1] && (set_started1 != 3'd0);
wire [15:0] released_span = set0_released ? set_span0 : set_span1;

always @(posedge clk) begin
    if (!rst_n) begin
        worst_set_span <= 16'd0;
        worst_latency <= 16'd0;
        last_slot_span <= 16'd0;
        last_set_span <= 16'd0;
        latency_sample <= 16'd0;
        latency_sample_valid <= 1'b0;
        set_sample_valid <= 1'b0;
    end else begin
        latency_sample_valid <= result_take;
        latency_sample <= latency_now;

        if (read_done) begin
            last_slot_span <= read_span;
        end
        set_sample_valid <= set0_released || set1_released;
        if (set0_released || set1_released) begin
            last_set_span <= released_span;
        end
        if (set_sample_valid && (last_set_span > worst_set_span)) begin
            worst_set_span <= last_set_span;
        end
        if (latency_sample_valid && (latency_sample > worst_latency)) begin
            worst_latency <= latency_sample;
        end

        if ((run_state == RUN_IDLE) && start_event) begin
            worst_set_span <= 16'd0;
            worst_latency <= 16'd0;
            last_slot_span <= 16'd0;
            last_set_span <= 16'd0;
        end
    end
end

// Missed strobes, as a Gray count
wire count_misses = strobe_rise && !armed && run_active;
wire [2:0] miss_binary = {strobe_miss_gray[2], strobe_miss_gray[2] ^ strobe_miss_gray[1], strobe_miss_gray[2] ^ strobe_miss_gray[1] ^ strobe_miss_gray[0]};
wire [2:0] miss_binary_next = miss_binary + 3'd1;

always @(posedge clk) begin
    if (!rst_n) begin
        strobe_miss_gray <= 3'd0;
    end else if (count_misses) begin
        strobe_miss_gray <= miss_binary_next ^ (miss_binary_next >> 1);
    end
end

// RF outputs, two flops from the state
always @(posedge clk) begin
    if (!rst_n) begin
        rf_chain <= 2'd0;
        rf_lo_phase <= LO_0;
        rf_lb_en <= 1'b0;
    end else begin
        rf_chain <= rf_chain_next;
        rf_lo_phase <= rf_lo_next;
        rf_lb_en <= rf_lb_next;
    end
end

// Applied rate, cleared only when both resets are asserted
always @(posedge clk) begin
    if (!rst_dp_n && !rst_h_dp_n) begin
        rate_applied <= 1'b0;
    end else if (rst_n && rst_dp_n && rst_h_dp_n && rate_apply) begin
        rate_applied <= rate_request_sync;
    end
end

// Bridge, clk_dp end
wire bridge_is_perf = (bridge_word[9:1] == 9'h006) && !bridge_is_write;
wire bridge_is_tone = bridge_word[9:6] == 4'h4;
wire bridge_is_result = bridge_word[9] && !bridge_is_write;
wire bridge_result_read = (bridge_state == BRIDGE_SERVE) && bridge_is_result && !result_take;
wire [255:0] result_read_data;
wire [31:0] perf_word = bridge_word[0] ? {last_set_span, last_slot_span} : {worst_latency, worst_set_span};

reg [31:0] result_word;

always @(*) begin
    case (bridge_word[2:0])
        3'd0: result_word = result_read_data[31:0];
        3'd1: result_word = result_read_data[63:32];
        3'd2: result_word = result_read_data[95:64];
        3'd3: result_word = result_read_data[127:96];
        3'd4: result_word = result_read_data[159:128];
        3'd5: result_word = result_read_data[191:160];
        3'd6: result_word = result_read_data[223:192];
        default: result_word = result_read_data[255:224];
    endcase
end

always @(posedge clk) begin
    if (!rst_n) begin
        bridge_state <= BRIDGE_IDLE;
        bridge_seen <= 1'b0;
        bridge_word <= 10'd0;
        bridge_is_write <= 1'b0;
        bridge_data <= 28'd0;
        bridge_from_tones <= 1'b0;
        bridge_ack_toggle <= 1'b0;
        bridge_rdata <= 32'd0;
        bridge_error <= 1'b0;
    end else begin
        case (bridge_state)
            BRIDGE_IDLE: begin
                if (bridge_event) begin
                    bridge_state <= BRIDGE_SERVE;
                    bridge_seen <= bridge_sync;
                    bridge_word <= bridge_addr[11:2];
                    bridge_is_write <= bridge_write;
                    bridge_data <= bridge_wdata[27:0];
                end
            end

            BRIDGE_SERVE: begin
                if (bridge_is_perf) begin
                    bridge_state <= BRIDGE_IDLE;
                    bridge_rdata <= perf_word;
                    bridge_error <= 1'b0;
                    bridge_ack_toggle <= ~bridge_ack_toggle;
                end else if (bridge_is_tone && bridge_is_write) begin
                    bridge_state <= BRIDGE_IDLE;
                    bridge_rdata <= 32'd0;
                    bridge_error <= 1'b0;
                    bridge_ack_toggle <= ~bridge_ack_toggle;
                end else if (bridge_is_tone) begin
                    bridge_state <= BRIDGE_READ;
                    bridge_from_tones <= 1'b1;
                end else if (bridge_is_result) begin
                    if (!result_take) begin
                        bridge_state <= BRIDGE_READ;
                        bridge_from_tones <= 1'b0;
                    end
                end else begin
                    bridge_state <= BRIDGE_IDLE;
                    bridge_rdata <= 32'd0;
                    bridge_error <= 1'b1;
                    bridge_ack_toggle <= ~bridge_ack_toggle;
                end
            end

            BRIDGE_READ: begin
                bridge_state <= BRIDGE_IDLE;
                bridge_error <= 1'b0;
                bridge_ack_toggle <= ~bridge_ack_toggle;
                if (bridge_from_tones) begin
                    bridge_rdata <= {4'd0, tone_read_data};
                end else begin
                    bridge_rdata <= result_word;
                end
            end

            default: begin
                bridge_state <= BRIDGE_IDLE;
            end
        endcase
    end
end

// Tone table
wire tone_enable = prefetch_issue || bridge_tone_access;
wire tone_gated_clk;
wire [5:0] tone_address = bridge_tone_access ? bridge_word[5:0] : arm_index[5:0];

iqc_clock_gate u_tone_gate (
    .clk         (clk),
    .enable      (tone_enable),
    .test_enable (scan_en),
    .gated_clk   (tone_gated_clk)
);

iqc_sram_tones u_tone_table (
    .clk          (tone_gated_clk),
    .chip_enable  (tone_enable),
    .write_enable (bridge_tone_access && bridge_is_write),
    .address      (tone_address),
    .write_data   (bridge_data),
    .read_data    (tone_read_data)
);

// Results table, solver writes first
wire results_enable = result_take || bridge_result_read;
wire results_gated_clk;
wire [5:0] results_address = result_take ? tone_index : bridge_word[8:3];

iqc_clock_gate u_results_gate (
    .clk         (clk),
    .enable      (results_enable),
    .test_enable (scan_en),
    .gated_clk   (results_gated_clk)
);

iqc_sram_results u_results (
    .clk          (results_gated_clk),
    .chip_enable  (results_enable),
    .write_enable (result_take),
    .address      (results_address),
    .write_data   (result_entry),
    .read_data    (result_read_data)
);

endmodule
