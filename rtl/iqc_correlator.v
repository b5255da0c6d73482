// Correlator: tone and image sums of one captured slot against a regenerated reference.
// A slot descriptor gives the capture's first sample index v_start and the frequency word F.
// We compute the start phase v_start * F with a 10-step shift-and-add, then run one NCO and
// CORDIC per lane while reading the slot's 512 words, so that each sample meets the reference
// of its own index. Each lane multiplies, forms the four sums and accumulates them in 44 bits.
module iqc_correlator #(
    parameter integer LANES = 1
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        run_abort,

    // slot descriptors from the capture unit
    input  wire        corr_req_valid,
    output wire        corr_req_ready,
    input  wire        corr_req_set,
    input  wire [1:0]  corr_req_slot,
    input  wire [9:0]  corr_req_v_start,
    input  wire [19:0] corr_req_freq,

    // capture read port
    output reg         rd_valid,
    output reg         rd_set,
    output reg  [1:0]  rd_slot,
    output reg  [8:0]  rd_word,
    input  wire [63:0] rd_data,
    input  wire        rd_data_valid,

    // sums to the solver
    output reg         corr_valid,
    output reg  [1:0]  corr_slot,
    output wire [43:0] corr_t_re,
    output wire [43:0] corr_t_im,
    output wire [43:0] corr_i_re,
    output wire [43:0] corr_i_im,

    // slot release and read span to the sequencer
    output reg         slot_read_done,
    output reg         slot_read_set,
    output reg  [1:0]  slot_read_slot,
    output reg  [15:0] slot_span
);

    // Samples per lane, read interval, and the ticks of the slot schedule. The first word is
    // requested 5 cycles after the NCO starts, so that its data meets the CORDIC's output.
    localparam integer LANE_SAMPLES = 1024 / LANES;
    localparam integer READ_INTERVAL = 3 - LANES;
    localparam [10:0] LAST_PHASE_TICK = LANE_SAMPLES - 1;
    localparam [10:0] FIRST_READ_TICK = 11'd4;
    localparam [10:0] LAST_READ_TICK = FIRST_READ_TICK + READ_INTERVAL * 511;
    localparam [10:0] LAST_WORD_TICK = LAST_READ_TICK + 11'd3;
    localparam [10:0] SUMS_TICK = LANE_SAMPLES + 8 + LANES;
    localparam [15:0] SPAN_START = READ_INTERVAL;

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] SETUP = 2'd1;
    localparam [1:0] RUN = 2'd2;

    reg  [1:0]  state;
    reg  [3:0]  setup_count;
    reg  [9:0]  start_bits;
    reg  [19:0] start_phase;
    reg  [19:0] freq;
    reg  [10:0] tick;

    wire accept = corr_req_valid & corr_req_ready;
    wire load = (state == SETUP) & (setup_count == 4'd10);

    assign corr_req_ready = rst_n & (state == IDLE) & ~run_abort;

    // Slot control
    always @(posedge clk) begin
        if (!rst_n | run_abort) begin
            state <= IDLE;
        end else if (accept) begin
            state <= SETUP;
        end else if (load) begin
            state <= RUN;
        end else if ((state == RUN) & (tick == SUMS_TICK)) begin
            state <= IDLE;
        end
    end

    always @(posedge clk) begin
        if (accept) begin
            freq <= corr_req_freq;
            start_bits <= corr_req_v_start;
            start_phase <= 20'd0;
            setup_count <= 4'd0;
        end else if ((state == SETUP) & ~load) begin
            start_phase <= {start_phase[18:0], 1'b0} + (start_bits[9] ? freq : 20'd0);
            start_bits <= {start_bits[8:0], 1'b0};
            setup_count <= setup_count + 4'd1;
        end
    end

    always @(posedge clk) begin
        if (load) begin
            tick <= 11'd0;
        end else if (state == RUN) begin
            tick <= tick + 11'd1;
        end
    end

    // Reads
    wire [10:0] read_tick = tick - FIRST_READ_TICK;
    wire        read_slot = (state == RUN) & (tick >= FIRST_READ_TICK) & (tick <= LAST_READ_TICK);
    wire        read_now = read_slot & ((LANES == 2) | ~read_tick[0]);
    wire [8:0]  read_word = (LANES == 2) ? read_tick[8:0] : read_tick[9:1];

    always @(posedge clk) begin
        if (!rst_n) begin
            rd_valid <= 1'b0;
            rd_set <= 1'b0;
            rd_slot <= 2'd0;
            rd_word <= 9'd0;
        end else begin
            rd_valid <= read_now & ~run_abort;
            if (accept) begin
                rd_set <= corr_req_set;
                rd_slot <= corr_req_slot;
            end
            if (read_now) begin
                rd_word <= read_word;
            end
        end
    end

    // Read-issue span: from the first request to the last, plus one read interval
    reg [15:0] span_count;

    always @(posedge clk) begin
        if (read_now & (read_word == 9'd0)) begin
            span_count <= SPAN_START;
        end else if (state == RUN) begin
            span_count <= span_count + 16'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            slot_span <= 16'd0;
        end else if (read_now & (read_word == 9'd511)) begin
            slot_span <= span_count + 16'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            slot_read_done <= 1'b0;
            slot_read_set <= 1'b0;
            slot_read_slot <= 2'd0;
        end else begin
            slot_read_done <= (state == RUN) & (tick == LAST_WORD_TICK) & ~run_abort;
            if (accept) begin
                slot_read_set <= corr_req_set;
                slot_read_slot <= corr_req_slot;
            end
        end
    end

    // Read data, held for two samples at one lane
    reg [63:0] word;
    reg        second_half;

    always @(posedge clk) begin
        if (rd_data_valid) begin
            word <= rd_data;
        end
        second_half <= ~rd_data_valid;
    end

    // Lanes
    wire [44 * LANES - 1:0] acc_t_re;
    wire [44 * LANES - 1:0] acc_t_im;
    wire [44 * LANES - 1:0] acc_i_re;
    wire [44 * LANES - 1:0] acc_i_im;

    wire [19:0] step = (LANES == 1) ? freq : {freq[18:0], 1'b0};

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : lanes
            // NCO. Phase bits 11:0 are always zero, as in the tone generator.
            reg [19:0] phase;

            always @(posedge clk) begin
                if (load) begin
                    phase <= (lane == 0) ? start_phase : start_phase + freq;
                end else if (state == RUN) begin
                    phase <= phase + step;
                end
            end

            wire        reference_valid;
            wire [15:0] reference_cos;
            wire [15:0] reference_sin;

            iqc_cordic u_cordic (
                .clk       (clk),
                .rst_n     (rst_n),
                .in_valid  ((state == RUN) & (tick <= LAST_PHASE_TICK)),
                .in_phase  ({phase, 12'd0}),
                .out_valid (reference_valid),
                .out_cos   (reference_cos),
                .out_sin   (reference_sin)
            );

            // Sample of this lane
            wire [31:0] sample = (LANES == 2) ? ((lane == 0) ? word[63:32] : word[31:0])
                                              : (second_half ? word[31:0] : word[63:32]);
            wire signed [15:0] x_re = sample[31:16];
            wire signed [15:0] x_im = sample[15:0];

            // The reference is split into a signed high byte and an unsigned low byte, and the
            // sum stage adds the halves. A whole 16 x 16 product in one stage leaves too little
            // of the cycle at the slow corner.
            wire signed [7:0] cos_high = reference_cos[15:8];
            wire signed [8:0] cos_low = {1'b0, reference_cos[7:0]};
            wire signed [7:0] sin_high = reference_sin[15:8];
            wire signed [8:0] sin_low = {1'b0, reference_sin[7:0]};

            // Partial products
            reg               product_valid;
            reg signed [23:0] re_cos_high;
            reg signed [23:0] re_cos_low;
            reg signed [23:0] im_sin_high;
            reg signed [23:0] im_sin_low;
            reg signed [23:0] im_cos_high;
            reg signed [23:0] im_cos_low;
            reg signed [23:0] re_sin_high;
            reg signed [23:0] re_sin_low;

            always @(posedge clk) begin
                if (!rst_n) begin
                    product_valid <= 1'b0;
                end else begin
                    product_valid <= reference_valid;
                end
            end

            always @(posedge clk) begin
                re_cos_high <= x_re * cos_high;
                re_cos_low <= x_re * cos_low;
                im_sin_high <= x_im * sin_high;
                im_sin_low <= x_im * sin_low;
                im_cos_high <= x_im * cos_high;
                im_cos_low <= x_im * cos_low;
                re_sin_high <= x_re * sin_high;
                re_sin_low <= x_re * sin_low;
            end

            // Tone x * conj(e) and image x * e
            wire signed [32:0] tone_re_high = re_cos_high + im_sin_high;
            wire signed [32:0] tone_im_high = im_cos_high - re_sin_high;
            wire signed [32:0] image_re_high = re_cos_high - im_sin_high;
            wire signed [32:0] image_im_high = im_cos_high + re_sin_high;

            reg               sum_valid;
            reg signed [32:0] sum_t_re;
            reg signed [32:0] sum_t_im;
            reg signed [32:0] sum_i_re;
            reg signed [32:0] sum_i_im;

            always @(posedge clk) begin
                if (!rst_n) begin
                    sum_valid <= 1'b0;
                end else begin
                    sum_valid <= product_valid;
                end
            end

            always @(posedge clk) begin
                sum_t_re <= (tone_re_high <<< 8) + re_cos_low + im_sin_low;
                sum_t_im <= (tone_im_high <<< 8) + im_cos_low - re_sin_low;
                sum_i_re <= (image_re_high <<< 8) + re_cos_low - im_sin_low;
                sum_i_im <= (image_im_high <<< 8) + im_cos_low + re_sin_low;
            end

            // Accumulators
            reg signed [43:0] total_t_re;
            reg signed [43:0] total_t_im;
            reg signed [43:0] total_i_re;
            reg signed [43:0] total_i_im;

            always @(posedge clk) begin
                if (!rst_n | load) begin
                    total_t_re <= 44'sd0;
                    total_t_im <= 44'sd0;
                    total_i_re <= 44'sd0;
                    total_i_im <= 44'sd0;
                end else if (sum_valid) begin
                    total_t_re <= total_t_re + {{11{sum_t_re[32]}}, sum_t_re};
                    total_t_im <= total_t_im + {{11{sum_t_im[32]}}, sum_t_im};
                    total_i_re <= total_i_re + {{11{sum_i_re[32]}}, sum_i_re};
                    total_i_im <= total_i_im + {{11{sum_i_im[32]}}, sum_i_im};
                end
            end

            assign acc_t_re[44 * lane +: 44] = total_t_re;
            assign acc_t_im[44 * lane +: 44] = total_t_im;
            assign acc_i_re[44 * lane +: 44] = total_i_re;
            assign acc_i_im[44 * lane +: 44] = total_i_im;
        end

        // Lane sums
        if (LANES == 1) begin : one_lane
            assign corr_t_re = acc_t_re;
            assign corr_t_im = acc_t_im;
            assign corr_i_re = acc_i_re;
            assign corr_i_im = acc_i_im;
        end else begin : two_lanes
            reg [43:0] sum_t_re;
            reg [43:0] sum_t_im;
            reg [43:0] sum_i_re;
            reg [43:0] sum_i_im;

            always @(posedge clk) begin
                if (!rst_n) begin
                    sum_t_re <= 44'd0;
                    sum_t_im <= 44'd0;
                    sum_i_re <= 44'd0;
                    sum_i_im <= 44'd0;
                end else if ((state == RUN) & (tick == SUMS_TICK)) begin
                    sum_t_re <= acc_t_re[43:0] + acc_t_re[87:44];
                    sum_t_im <= acc_t_im[43:0] + acc_t_im[87:44];
                    sum_i_re <= acc_i_re[43:0] + acc_i_re[87:44];
                    sum_i_im <= acc_i_im[43:0] + acc_i_im[87:44];
                end
            end

            assign corr_t_re = sum_t_re;
            assign corr_t_im = sum_t_im;
            assign corr_i_re = sum_i_re;
            assign corr_i_im = sum_i_im;
        end
    endgenerate

    // Sums done
    always @(posedge clk) begin
        if (!rst_n) begin
            corr_valid <= 1'b0;
            corr_slot <= 2'd0;
        end else begin
            corr_valid <= (state == RUN) & (tick == SUMS_TICK) & ~run_abort;
            if (accept) begin
                corr_slot <= corr_req_slot;
            end
        end
    end

endmodule
