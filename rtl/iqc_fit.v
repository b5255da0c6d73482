// Fit unit: normal equations of one chain and the 8-tap TX and RX solve.
// An update adds one tone to row 0 of the shared Toeplitz matrix (TX macro) and
// to both right-hand sides (TX and RX macros). A solve expands and loads the
// matrix, factors it as L*D*L^H while it eliminates both right-hand sides,
// substitutes back, and writes the taps into the coefficient store under the
// chain's lock. All arithmetic runs as jobs on one 17x17 multiplier with a
// 66-bit split accumulator, one restoring divider and a serial CORDIC.
module iqc_fit (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         run_abort,

    // sequencer
    input  wire         fit_clear,
    input  wire         fit_update,
    input  wire [47:0]  fit_b_tx,
    input  wire [47:0]  fit_b_rx,
    input  wire [19:0]  fit_freq,
    input  wire         fit_solve,
    input  wire [1:0]   chain,
    input  wire [31:0]  pivot_floor,
    output reg          fit_busy,
    output reg          fit_done,
    output reg          fit_fail,

    // coefficient store, write side
    output reg  [3:0]   lock_req,
    input  wire [3:0]   lock_grant,
    output reg          coef_we,
    output reg  [4:0]   coef_waddr,
    output reg  [45:0]  coef_wdata_tx,
    output reg  [45:0]  coef_wdata_rx,
    output reg          update_done_toggle,
    output reg  [1:0]   update_chain
);

    localparam [5:0] RHS_BASE = 6'd36;

    // Main states
    localparam [4:0] IDLE = 5'd0;
    localparam [4:0] UPDATE_CORDIC = 5'd1;
    localparam [4:0] UPDATE_ROW = 5'd2;
    localparam [4:0] UPDATE_RHS = 5'd3;
    localparam [4:0] EXPAND_READ = 5'd4;
    localparam [4:0] EXPAND_WAIT = 5'd5;
    localparam [4:0] EXPAND_CAPTURE = 5'd6;
    localparam [4:0] EXPAND_WRITE = 5'd7;
    localparam [4:0] THRESHOLD = 5'd8;
    localparam [4:0] PIVOT_READ = 5'd9;
    localparam [4:0] PIVOT_WAIT = 5'd10;
    localparam [4:0] PIVOT_CHECK = 5'd11;
    localparam [4:0] FACTOR = 5'd12;
    localparam [4:0] ROW = 5'd13;
    localparam [4:0] RHS = 5'd14;
    localparam [4:0] STORE_FACTOR = 5'd15;
    localparam [4:0] NORMALIZE = 5'd16;
    localparam [4:0] BACK = 5'd17;
    localparam [4:0] LOCK_REQUEST = 5'd18;
    localparam [4:0] LOCK_WAIT = 5'd19;
    localparam [4:0] TAP_WRITE = 5'd20;
    localparam [4:0] RELEASE = 5'd21;
    localparam [4:0] CLOSE = 5'd22;
    localparam [4:0] JOB_WAIT = 5'd23;

    // Job engine states
    localparam [2:0] JOB_IDLE = 3'd0;
    localparam [2:0] JOB_READ = 3'd1;
    localparam [2:0] JOB_INIT = 3'd2;
    localparam [2:0] JOB_PASS = 3'd3;
    localparam [2:0] JOB_DRAIN = 3'd4;
    localparam [2:0] JOB_DIVIDE = 3'd5;
    localparam [2:0] JOB_WRITE = 3'd6;

    // Accumulator shifts
    localparam [1:0] SHIFT_0 = 2'd0;
    localparam [1:0] SHIFT_8 = 2'd1;
    localparam [1:0] SHIFT_14 = 2'd2;
    localparam [1:0] SHIFT_26 = 2'd3;

    reg [4:0]  state;
    reg [4:0]  next_after_job;
    reg        empty;
    reg        aborted;

    // loop counters
    reg [2:0]  k;
    reg [2:0]  i;
    reg [2:0]  j;
    reg        system;
    reg [3:0]  tap;

    // latched requests
    reg signed [31:0] beta_tx_re;
    reg signed [31:0] beta_tx_im;
    reg signed [31:0] beta_rx_re;
    reg signed [31:0] beta_rx_im;
    reg [31:0]        increment;
    reg [31:0]        phase;
    reg [1:0]         solve_chain;
    reg [31:0]        floor_value;

    // solve registers
    reg signed [31:0] load;
    reg signed [31:0] threshold;
    reg [30:0]        pivot;

    // job operands
    reg signed [31:0] factor_re;
    reg signed [31:0] factor_im;
    reg signed [31:0] value_re;
    reg signed [31:0] value_im;
    reg signed [31:0] start_re;
    reg signed [31:0] start_im;
    reg signed [31:0] result_re;
    reg signed [31:0] result_im;

    // job description
    reg        job_divide;
    reg        job_start_memory;
    reg [5:0]  job_start_address;
    reg        job_start_rx;
    reg        job_value_memory;
    reg [5:0]  job_value_address;
    reg        job_value_rx;
    reg        job_factor_memory;
    reg [5:0]  job_factor_address;
    reg [2:0]  job_terms;
    reg        job_conjugate;
    reg        job_complex;
    reg [1:0]  job_shift;
    reg        job_round;
    reg        job_unsigned;
    reg        job_to_factor;
    reg        job_to_threshold;
    reg [5:0]  job_dest_address;
    reg        job_dest_tx;
    reg        job_dest_rx;
    reg        job_go;

    // job engine
    reg [2:0]  job_state;
    reg [2:0]  read_step;
    reg [2:0]  term;
    reg [2:0]  pass;
    reg [1:0]  drain;
    reg        part_im;
    reg        divide_im;
    reg        divide_wait;

    // multiplier and accumulator pipeline
    reg signed [16:0] mul_x;
    reg signed [16:0] mul_y;
    reg [1:0]         mul_shift;
    reg               mul_subtract;
    reg               mul_valid;
    reg signed [33:0] product;
    reg [1:0]         product_shift;
    reg               product_subtract;
    reg               product_valid;
    reg [32:0]        acc_low;
    reg [32:0]        acc_high;
    reg [32:0]        high_operand;
    reg               low_carry;

    // divider operands
    reg [31:0]        magnitude;
    reg               negative;
    reg               div_start;
    reg               div_shift_30;

    // macro ports
    reg        mem_read_tx;
    reg        mem_read_rx;
    reg [5:0]  mem_read_address;
    reg        mem_write_tx;
    reg        mem_write_rx;
    reg [5:0]  mem_write_address;
    reg [63:0] mem_write_data;
    wire [63:0] read_data_tx;
    wire [63:0] read_data_rx;

    // CORDIC
    reg         cordic_start;
    wire        cordic_done;
    wire [15:0] cordic_cos;
    wire [15:0] cordic_sin;

    // Upper-triangle address of (row, column), row <= column
    function [5:0] entry_address;
        input [2:0] row;
        input [2:0] column;
        reg [5:0] row_base;
        begin
            case (row)
                3'd0: row_base = 6'd0;
                3'd1: row_base = 6'd8;
                3'd2: row_base = 6'd15;
                3'd3: row_base = 6'd21;
                3'd4: row_base = 6'd26;
                3'd5: row_base = 6'd30;
                3'd6: row_base = 6'd33;
                default: row_base = 6'd35;
            endcase
            entry_address = row_base + {3'd0, column} - {3'd0, row};
        end
    endfunction

    // Clamp a 66-bit value to 32 bits
    function [31:0] clamp32;
        input [65:0] value;
        begin
            if (value[65:31] == {35{1'b0}} || value[65:31] == {35{1'b1}}) begin
                clamp32 = value[31:0];
            end else if (value[65]) begin
                clamp32 = 32'h80000000;
            end else begin
                clamp32 = 32'h7FFFFFFF;
            end
        end
    endfunction

    // Tap of a 32-bit h: sat23(h >>> 7)
    function [22:0] tap_of;
        input [31:0] value;
        begin
            if (value[31:29] == 3'b000 || value[31:29] == 3'b111) begin
                tap_of = value[29:7];
            end else if (value[31]) begin
                tap_of = 23'h400000;
            end else begin
                tap_of = 23'h3FFFFF;
            end
        end
    endfunction

    // Normal-equation macros, each behind its own clock gate
    wire gated_clk_tx;
    wire gated_clk_rx;

    iqc_clock_gate u_gate_tx (
        .clk(clk),
        .enable(mem_read_tx | mem_write_tx),
        .test_enable(scan_en),
        .gated_clk(gated_clk_tx)
    );

    iqc_clock_gate u_gate_rx (
        .clk(clk),
        .enable(mem_read_rx | mem_write_rx),
        .test_enable(scan_en),
        .gated_clk(gated_clk_rx)
    );

    iqc_sram_normal u_normal_tx (
        .write_clk(gated_clk_tx),
        .write_enable(mem_write_tx),
        .write_address(mem_write_address),
        .write_data(mem_write_data),
        .read_clk(gated_clk_tx),
        .read_enable(mem_read_tx),
        .read_address(mem_read_address),
        .read_data(read_data_tx)
    );

    iqc_sram_normal u_normal_rx (
        .write_clk(gated_clk_rx),
        .write_enable(mem_write_rx),
        .write_address(mem_write_address),
        .write_data(mem_write_data),
        .read_clk(gated_clk_rx),
        .read_enable(mem_read_rx),
        .read_address(mem_read_address),
        .read_data(read_data_rx)
    );

    iqc_cordic_serial u_cordic (
        .clk(clk),
        .rst_n(rst_n),
        .start(cordic_start),
        .phase(phase),
        .done(cordic_done),
        .cos_out(cordic_cos),
        .sin_out(cordic_sin)
    );

    // Divider: |v| * 2^26 or 2^30 over the pivot, 31 quotient bits
    wire [30:0] dividend_high;
    wire [30:0] dividend_low;
    wire        div_done;
    wire [30:0] quotient;
    wire        remainder_nonzero;
    wire        div_overflow;

    assign dividend_high = div_shift_30 ? magnitude[31:1] : {4'd0, magnitude[31:5]};
    assign dividend_low = div_shift_30 ? {magnitude[0], 30'd0} : {magnitude[4:0], 26'd0};

    iqc_divider #(
        .WIDTH(31),
        .QUOTIENT_WIDTH(31)
    ) u_divider (
        .clk(clk),
        .rst_n(rst_n),
        .start(div_start),
        .divisor(pivot),
        .dividend_high(dividend_high),
        .dividend_low(dividend_low),
        .done(div_done),
        .quotient(quotient),
        .remainder_nonzero(remainder_nonzero),
        .overflow(div_overflow)
    );

    wire [31:0] rounded_up;
    wire [31:0] signed_quotient;

    assign rounded_up = {1'b0, quotient} + {31'd0, remainder_nonzero};
    assign signed_quotient = negative ? (div_overflow ? 32'h80000000 : -rounded_up) : (div_overflow ? 32'h7FFFFFFF : {1'b0, quotient});

    // Pass operands: term 0 is factor.re times one part of the value, term 1 factor.im times the other
    wire [31:0] pass_factor;
    wire [31:0] pass_value;
    wire [16:0] factor_chunk;
    wire [16:0] value_chunk;
    wire        term_one;
    wire        pass_subtract;

    assign term_one = pass[2];
    assign pass_factor = term_one ? factor_im : factor_re;
    assign pass_value = (term_one ^ part_im) ? value_im : value_re;
    assign factor_chunk = pass[1] ? {pass_factor[31] & ~job_unsigned, pass_factor[31:16]} : {1'b0, pass_factor[15:0]};
    assign value_chunk = pass[0] ? {pass_value[31], pass_value[31:16]} : {1'b0, pass_value[15:0]};
    assign pass_subtract = term_one ? (part_im ^ job_conjugate) : 1'b1;

    // Product aligned to the accumulator
    reg [65:0] aligned;

    always @(*) begin
        case (product_shift)
            2'd0: aligned = {{32{product[33]}}, product};
            2'd1: aligned = {{16{product[33]}}, product, 16'd0};
            default: aligned = {product, 32'd0};
        endcase
    end

    wire [65:0] addend;
    wire        carry_in;
    wire [33:0] low_sum;

    assign addend = product_valid ? (product_subtract ? ~aligned : aligned) : 66'd0;
    assign carry_in = product_valid & product_subtract;
    assign low_sum = {1'b0, acc_low} + {1'b0, addend[32:0]} + {33'd0, carry_in};

    // Accumulator start value and result
    wire [63:0] start_part;
    reg  [65:0] acc_init;
    wire [65:0] acc;
    reg  [65:0] acc_shifted;
    wire [31:0] acc_result;

    assign start_part = part_im ? {{32{start_im[31]}}, start_im} : {{32{start_re[31]}}, start_re};
    assign acc = {acc_high, acc_low};
    assign acc_result = clamp32(acc_shifted);

    always @(*) begin
        case (job_shift)
            SHIFT_0: begin
                acc_init = {start_part[63], start_part[63], start_part};
                acc_shifted = acc;
            end
            SHIFT_8: begin
                acc_init = {start_part[57:0], job_round ? 8'hFF : 8'h00};
                acc_shifted = {{8{acc[65]}}, acc[65:8]};
            end
            SHIFT_14: begin
                acc_init = {start_part[51:0], job_round ? 14'h2000 : 14'h0000};
                acc_shifted = {{14{acc[65]}}, acc[65:14]};
            end
            default: begin
                acc_init = {start_part[39:0], 26'd0};
                acc_shifted = {{26{acc[65]}}, acc[65:26]};
            end
        endcase
    end

    // Expanded row-0 word: sat32(R << 10), plus the load on the diagonal
    wire [65:0] row_re_wide;
    wire [65:0] row_im_wide;
    wire [31:0] row_re_scaled;
    wire [31:0] row_im_scaled;
    wire [65:0] diagonal_wide;
    wire [31:0] expanded_re;
    wire [31:0] expanded_im;

    assign row_re_wide = {{24{value_re[31]}}, value_re, 10'd0};
    assign row_im_wide = {{24{value_im[31]}}, value_im, 10'd0};
    assign row_re_scaled = clamp32(row_re_wide);
    assign row_im_scaled = clamp32(row_im_wide);
    assign diagonal_wide = {{34{row_re_scaled[31]}}, row_re_scaled} + {{34{load[31]}}, load};
    assign expanded_re = (i == 3'd0) ? clamp32(diagonal_wide) : row_re_scaled;
    assign expanded_im = (i == 3'd0) ? 32'd0 : row_im_scaled;

    // Chunks of the read data
    wire [63:0] job_start_data;
    wire [63:0] job_value_data;

    assign job_start_data = job_start_rx ? read_data_rx : read_data_tx;
    assign job_value_data = job_value_rx ? read_data_rx : read_data_tx;

    // Tap words from the two macros
    wire [45:0] tap_word_tx;
    wire [45:0] tap_word_rx;

    assign tap_word_tx = {tap_of(read_data_tx[63:32]), tap_of(read_data_tx[31:0])};
    assign tap_word_rx = {tap_of(read_data_rx[63:32]), tap_of(read_data_rx[31:0])};

    // An abort stops everything before the lock request
    wire abort_now;

    assign abort_now = run_abort && state != IDLE && state != LOCK_WAIT && state != TAP_WRITE && state != RELEASE && state != CLOSE;

    // Multiplier and accumulator pipeline
    always @(posedge clk) begin
        if (!rst_n) begin
            product <= 34'sd0;
            product_shift <= 2'd0;
            product_subtract <= 1'b0;
            product_valid <= 1'b0;
            high_operand <= 33'd0;
            low_carry <= 1'b0;
        end else begin
            product <= mul_x * mul_y;
            product_shift <= mul_shift;
            product_subtract <= mul_subtract;
            product_valid <= mul_valid;
            high_operand <= addend[65:33];
            low_carry <= low_sum[33];
        end
    end

    // Job engine
    always @(posedge clk) begin
        if (!rst_n) begin
            job_state <= JOB_IDLE;
            read_step <= 3'd0;
            term <= 3'd0;
            pass <= 3'd0;
            drain <= 2'd0;
            part_im <= 1'b0;
            divide_im <= 1'b0;
            divide_wait <= 1'b0;
            mul_x <= 17'sd0;
            mul_y <= 17'sd0;
            mul_shift <= 2'd0;
            mul_subtract <= 1'b0;
            mul_valid <= 1'b0;
            acc_low <= 33'd0;
            acc_high <= 33'd0;
            magnitude <= 32'd0;
            negative <= 1'b0;
            div_start <= 1'b0;
            div_shift_30 <= 1'b0;
            result_re <= 32'sd0;
            result_im <= 32'sd0;
            start_re <= 32'sd0;
            start_im <= 32'sd0;
        end else begin
            mul_valid <= 1'b0;
            div_start <= 1'b0;
            acc_low <= low_sum[32:0];
            acc_high <= acc_high + high_operand + {32'd0, low_carry};

            if (abort_now) begin
                job_state <= JOB_IDLE;
                divide_wait <= 1'b0;
            end else begin
            case (job_state)
                JOB_IDLE: begin
                    if (job_go) begin
                        part_im <= 1'b0;
                        divide_im <= 1'b0;
                        term <= 3'd0;
                        read_step <= 3'd0;
                        if (!job_start_memory) begin
                            start_re <= 32'sd0;
                            start_im <= 32'sd0;
                        end
                        if (job_start_memory || job_value_memory || job_factor_memory) begin
                            job_state <= JOB_READ;
                        end else begin
                            job_state <= JOB_INIT;
                        end
                    end
                end

                // reads issued at steps 0 to 2, data taken two steps later
                JOB_READ: begin
                    read_step <= read_step + 3'd1;
                    if (read_step == 3'd2 && job_start_memory && term == 3'd0 && !part_im) begin
                        start_re <= job_start_data[63:32];
                        start_im <= job_start_data[31:0];
                    end
                    if (read_step == 3'd4) begin
                        if (job_divide) begin
                            job_state <= JOB_DIVIDE;
                        end else if (term == 3'd0) begin
                            job_state <= JOB_INIT;
                        end else begin
                            pass <= 3'd0;
                            job_state <= JOB_PASS;
                        end
                    end
                end

                JOB_INIT: begin
                    acc_low <= acc_init[32:0];
                    acc_high <= acc_init[65:33];
                    pass <= 3'd0;
                    job_state <= JOB_PASS;
                end

                JOB_PASS: begin
                    mul_x <= factor_chunk;
                    mul_y <= value_chunk;
                    mul_shift <= {1'b0, pass[1]} + {1'b0, pass[0]};
                    mul_subtract <= pass_subtract;
                    mul_valid <= 1'b1;
                    pass <= pass + 3'd1;
                    if (pass == 3'd7) begin
                        if (term + 3'd1 < job_terms) begin
                            term <= term + 3'd1;
                            read_step <= 3'd1;
                            job_state <= JOB_READ;
                        end else begin
                            drain <= 2'd0;
                            job_state <= JOB_DRAIN;
                        end
                    end
                end

                JOB_DRAIN: begin
                    drain <= drain + 2'd1;
                    if (drain == 2'd3) begin
                        if (!part_im) begin
                            result_re <= acc_result;
                            result_im <= 32'sd0;
                        end else begin
                            result_im <= acc_result;
                        end
                        if (!part_im && job_complex) begin
                            part_im <= 1'b1;
                            term <= 3'd0;
                            if (job_terms != 3'd1) begin
                                read_step <= 3'd1;
                                job_state <= JOB_READ;
                            end else begin
                                job_state <= JOB_INIT;
                            end
                        end else begin
                            job_state <= JOB_WRITE;
                        end
                    end
                end

                // numerator magnitude, then the divider; the shift field picks 2^26 or 2^30
                JOB_DIVIDE: begin
                    if (!divide_wait) begin
                        magnitude <= (divide_im ? value_im[31] : value_re[31]) ? -(divide_im ? value_im : value_re) : (divide_im ? value_im : value_re);
                        negative <= divide_im ? value_im[31] : value_re[31];
                        div_shift_30 <= (job_shift != SHIFT_26);
                        div_start <= 1'b1;
                        divide_wait <= 1'b1;
                    end else if (div_done) begin
                        divide_wait <= 1'b0;
                        if (!divide_im) begin
                            result_re <= signed_quotient;
                            divide_im <= 1'b1;
                        end else begin
                            result_im <= signed_quotient;
                            job_state <= JOB_WRITE;
                        end
                    end
                end

                default: begin
                    job_state <= JOB_IDLE;
                end
            endcase
            end
        end
    end

    // Main sequence
    always @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            next_after_job <= IDLE;
            empty <= 1'b1;
            aborted <= 1'b0;
            k <= 3'd0;
            i <= 3'd0;
            j <= 3'd0;
            system <= 1'b0;
            tap <= 4'd0;
            beta_tx_re <= 32'sd0;
            beta_tx_im <= 32'sd0;
            beta_rx_re <= 32'sd0;
            beta_rx_im <= 32'sd0;
            increment <= 32'd0;
            phase <= 32'd0;
            solve_chain <= 2'd0;
            floor_value <= 32'd0;
            load <= 32'sd0;
            threshold <= 32'sd0;
            pivot <= 31'd0;
            factor_re <= 32'sd0;
            factor_im <= 32'sd0;
            value_re <= 32'sd0;
            value_im <= 32'sd0;
            job_divide <= 1'b0;
            job_start_memory <= 1'b0;
            job_start_address <= 6'd0;
            job_start_rx <= 1'b0;
            job_value_memory <= 1'b0;
            job_value_address <= 6'd0;
            job_value_rx <= 1'b0;
            job_factor_memory <= 1'b0;
            job_factor_address <= 6'd0;
            job_terms <= 3'd1;
            job_conjugate <= 1'b0;
            job_complex <= 1'b0;
            job_shift <= SHIFT_0;
            job_round <= 1'b0;
            job_unsigned <= 1'b0;
            job_to_factor <= 1'b0;
            job_to_threshold <= 1'b0;
            job_dest_address <= 6'd0;
            job_dest_tx <= 1'b0;
            job_dest_rx <= 1'b0;
            job_go <= 1'b0;
            cordic_start <= 1'b0;
            mem_read_tx <= 1'b0;
            mem_read_rx <= 1'b0;
            mem_read_address <= 6'd0;
            mem_write_tx <= 1'b0;
            mem_write_rx <= 1'b0;
            mem_write_address <= 6'd0;
            mem_write_data <= 64'd0;
            fit_busy <= 1'b0;
            fit_done <= 1'b0;
            fit_fail <= 1'b0;
            lock_req <= 4'd0;
            coef_we <= 1'b0;
            coef_waddr <= 5'd0;
            coef_wdata_tx <= 46'd0;
            coef_wdata_rx <= 46'd0;
            update_done_toggle <= 1'b0;
            update_chain <= 2'd0;
        end else begin
            job_go <= 1'b0;
            cordic_start <= 1'b0;
            mem_read_tx <= 1'b0;
            mem_read_rx <= 1'b0;
            mem_write_tx <= 1'b0;
            mem_write_rx <= 1'b0;
            fit_done <= 1'b0;
            coef_we <= 1'b0;

            // job reads
            if (job_state == JOB_READ) begin
                if (read_step == 3'd0 && job_start_memory) begin
                    mem_read_address <= job_start_address;
                    mem_read_tx <= ~job_start_rx;
                    mem_read_rx <= job_start_rx;
                end
                if (read_step == 3'd1 && job_value_memory) begin
                    mem_read_address <= job_value_address + {3'd0, term};
                    mem_read_tx <= ~job_value_rx;
                    mem_read_rx <= job_value_rx;
                end
                if (read_step == 3'd2 && job_factor_memory) begin
                    mem_read_address <= job_factor_address + {3'd0, term};
                    mem_read_tx <= 1'b1;
                end
                if (read_step == 3'd3 && job_value_memory) begin
                    value_re <= job_value_data[63:32];
                    value_im <= job_value_data[31:0];
                end
                if (read_step == 3'd4 && job_factor_memory) begin
                    factor_re <= read_data_tx[63:32];
                    factor_im <= read_data_tx[31:0];
                end
            end

            // job results
            if (job_state == JOB_WRITE) begin
                if (job_to_factor) begin
                    factor_re <= result_re;
                    factor_im <= result_im;
                end else if (job_to_threshold) begin
                    threshold <= result_re;
                end else begin
                    mem_write_address <= job_dest_address;
                    mem_write_data <= {result_re, result_im};
                    mem_write_tx <= job_dest_tx;
                    mem_write_rx <= job_dest_rx;
                end
            end

            if (abort_now) begin
                state <= IDLE;
                empty <= 1'b1;
                fit_busy <= 1'b0;
            end else begin
                if (run_abort) begin
                    aborted <= 1'b1;
                end
                case (state)
                    IDLE: begin
                        aborted <= 1'b0;
                        if (fit_clear) begin
                            empty <= 1'b1;
                            fit_busy <= 1'b1;
                            state <= JOB_WAIT;
                            next_after_job <= IDLE;
                        end else if (fit_update) begin
                            beta_tx_re <= {{8{fit_b_tx[47]}}, fit_b_tx[47:24]};
                            beta_tx_im <= {{8{fit_b_tx[23]}}, fit_b_tx[23:0]};
                            beta_rx_re <= {{8{fit_b_rx[47]}}, fit_b_rx[47:24]};
                            beta_rx_im <= {{8{fit_b_rx[23]}}, fit_b_rx[23:0]};
                            increment <= {fit_freq, 12'd0};
                            phase <= 32'd0;
                            j <= 3'd0;
                            fit_busy <= 1'b1;
                            cordic_start <= 1'b1;
                            state <= UPDATE_CORDIC;
                        end else if (fit_solve) begin
                            solve_chain <= chain;
                            floor_value <= pivot_floor;
                            fit_busy <= 1'b1;
                            if (empty) begin
                                fit_fail <= 1'b1;
                                fit_done <= 1'b1;
                                state <= JOB_WAIT;
                                next_after_job <= IDLE;
                            end else begin
                                i <= 3'd0;
                                state <= EXPAND_READ;
                            end
                        end
                    end

                    // the one-cycle jobs end here too
                    JOB_WAIT: begin
                        if (job_state == JOB_IDLE && !job_go) begin
                            state <= next_after_job;
                            if (next_after_job == IDLE) begin
                                fit_busy <= 1'b0;
                            end
                        end
                    end

                    // update: e_j, then R[j], B_tx[j], B_rx[j]
                    UPDATE_CORDIC: begin
                        if (cordic_done) begin
                            factor_re <= {{16{cordic_cos[15]}}, cordic_cos};
                            factor_im <= {{16{cordic_sin[15]}}, cordic_sin};
                            value_re <= -32'sd1;
                            value_im <= 32'sd0;
                            phase <= phase + increment;
                            job_divide <= 1'b0;
                            job_start_memory <= ~empty;
                            job_start_address <= {3'd0, j};
                            job_start_rx <= 1'b0;
                            job_value_memory <= 1'b0;
                            job_factor_memory <= 1'b0;
                            job_terms <= 3'd1;
                            job_conjugate <= 1'b1;
                            job_complex <= 1'b1;
                            job_shift <= SHIFT_0;
                            job_round <= 1'b0;
                            job_unsigned <= 1'b0;
                            job_to_factor <= 1'b0;
                            job_to_threshold <= 1'b0;
                            job_dest_address <= {3'd0, j};
                            job_dest_tx <= 1'b1;
                            job_dest_rx <= 1'b0;
                            job_go <= 1'b1;
                            system <= 1'b0;
                            state <= JOB_WAIT;
                            next_after_job <= UPDATE_ROW;
                        end
                    end
                    // B gains e * beta, so the job subtracts e * (-beta)
                    UPDATE_ROW: begin
                        value_re <= -(system ? beta_rx_re : beta_tx_re);
                        value_im <= -(system ? beta_rx_im : beta_tx_im);
                        job_start_address <= RHS_BASE + {3'd0, j};
                        job_start_rx <= system;
                        job_conjugate <= 1'b0;
                        job_shift <= SHIFT_14;
                        job_round <= 1'b1;
                        job_dest_address <= RHS_BASE + {3'd0, j};
                        job_dest_tx <= ~system;
                        job_dest_rx <= system;
                        job_go <= 1'b1;
                        state <= JOB_WAIT;
                        next_after_job <= UPDATE_RHS;
                    end
                    UPDATE_RHS: begin
                        if (!system) begin
                            system <= 1'b1;
                            state <= UPDATE_ROW;
                        end else if (j == 3'd7) begin
                            empty <= 1'b0;
                            fit_busy <= 1'b0;
                            state <= IDLE;
                        end else begin
                            j <= j + 3'd1;
                            cordic_start <= 1'b1;
                            state <= UPDATE_CORDIC;
                        end
                    end

                    // expand row 0 along the diagonals, i counts n
                    EXPAND_READ: begin
                        mem_read_address <= {3'd0, i};
                        mem_read_tx <= 1'b1;
                        state <= EXPAND_WAIT;
                    end
                    EXPAND_WAIT: begin
                        state <= EXPAND_CAPTURE;
                    end
                    EXPAND_CAPTURE: begin
                        value_re <= read_data_tx[63:32];
                        value_im <= read_data_tx[31:0];
                        if (i == 3'd0) begin
                            load <= $signed(clamp32({{24{read_data_tx[63]}}, read_data_tx[63:32], 10'd0})) >>> 8;
                        end
                        j <= 3'd0;
                        state <= EXPAND_WRITE;
                    end
                    EXPAND_WRITE: begin
                        mem_write_address <= entry_address(j, j + i);
                        mem_write_data <= {expanded_re, expanded_im};
                        mem_write_tx <= 1'b1;
                        if (j == 3'd7 - i) begin
                            if (i == 3'd7) begin
                                state <= THRESHOLD;
                            end else begin
                                i <= i + 3'd1;
                                state <= EXPAND_READ;
                            end
                        end else begin
                            j <= j + 3'd1;
                        end
                    end

                    // threshold = sat32((floor * load + 255) >>> 8)
                    THRESHOLD: begin
                        factor_re <= floor_value;
                        factor_im <= 32'sd0;
                        value_re <= -load;
                        value_im <= 32'sd0;
                        job_divide <= 1'b0;
                        job_start_memory <= 1'b0;
                        job_value_memory <= 1'b0;
                        job_factor_memory <= 1'b0;
                        job_terms <= 3'd1;
                        job_conjugate <= 1'b0;
                        job_complex <= 1'b0;
                        job_shift <= SHIFT_8;
                        job_round <= 1'b1;
                        job_unsigned <= 1'b1;
                        job_to_factor <= 1'b0;
                        job_to_threshold <= 1'b1;
                        job_go <= 1'b1;
                        k <= 3'd0;
                        state <= JOB_WAIT;
                        next_after_job <= PIVOT_READ;
                    end

                    // pivot of step k
                    PIVOT_READ: begin
                        mem_read_address <= entry_address(k, k);
                        mem_read_tx <= 1'b1;
                        job_unsigned <= 1'b0;
                        job_to_threshold <= 1'b0;
                        state <= PIVOT_WAIT;
                    end
                    PIVOT_WAIT: begin
                        state <= PIVOT_CHECK;
                    end
                    PIVOT_CHECK: begin
                        pivot <= read_data_tx[62:32];
                        system <= 1'b0;
                        if (read_data_tx[63] || read_data_tx[63:32] == 32'd0 || $signed(read_data_tx[63:32]) < threshold) begin
                            fit_fail <= 1'b1;
                            fit_done <= 1'b1;
                            empty <= 1'b1;
                            fit_busy <= 1'b0;
                            state <= IDLE;
                        end else if (k == 3'd7) begin
                            state <= NORMALIZE;
                        end else begin
                            i <= k + 3'd1;
                            state <= FACTOR;
                        end
                    end

                    // u = A[k][i] / d
                    FACTOR: begin
                        job_divide <= 1'b1;
                        job_start_memory <= 1'b0;
                        job_value_memory <= 1'b1;
                        job_value_address <= entry_address(k, i);
                        job_value_rx <= 1'b0;
                        job_factor_memory <= 1'b0;
                        job_shift <= SHIFT_26;
                        job_to_factor <= 1'b1;
                        job_go <= 1'b1;
                        j <= i;
                        state <= JOB_WAIT;
                        next_after_job <= ROW;
                    end

                    // A[i][j] -= conj(u) * A[k][j]
                    ROW: begin
                        job_divide <= 1'b0;
                        job_start_memory <= 1'b1;
                        job_start_address <= entry_address(i, j);
                        job_start_rx <= 1'b0;
                        job_value_memory <= 1'b1;
                        job_value_address <= entry_address(k, j);
                        job_value_rx <= 1'b0;
                        job_factor_memory <= 1'b0;
                        job_terms <= 3'd1;
                        job_conjugate <= 1'b1;
                        job_complex <= (j != i);
                        job_shift <= SHIFT_26;
                        job_round <= 1'b0;
                        job_to_factor <= 1'b0;
                        job_dest_address <= entry_address(i, j);
                        job_dest_tx <= 1'b1;
                        job_dest_rx <= 1'b0;
                        job_go <= 1'b1;
                        state <= JOB_WAIT;
                        if (j == 3'd7) begin
                            next_after_job <= RHS;
                        end else begin
                            j <= j + 3'd1;
                            next_after_job <= ROW;
                        end
                    end

                    // y[i] -= conj(u) * y[k], TX then RX
                    RHS: begin
                        job_start_address <= RHS_BASE + {3'd0, i};
                        job_start_rx <= system;
                        job_value_address <= RHS_BASE + {3'd0, k};
                        job_value_rx <= system;
                        job_complex <= 1'b1;
                        job_dest_address <= RHS_BASE + {3'd0, i};
                        job_dest_tx <= ~system;
                        job_dest_rx <= system;
                        job_go <= 1'b1;
                        system <= ~system;
                        state <= JOB_WAIT;
                        next_after_job <= system ? STORE_FACTOR : RHS;
                    end

                    // A[k][i] = u
                    STORE_FACTOR: begin
                        mem_write_address <= entry_address(k, i);
                        mem_write_data <= {factor_re, factor_im};
                        mem_write_tx <= 1'b1;
                        if (i == 3'd7) begin
                            state <= NORMALIZE;
                        end else begin
                            i <= i + 3'd1;
                            state <= FACTOR;
                        end
                    end

                    // y[k] = y[k] * 2^30 / d, TX then RX
                    NORMALIZE: begin
                        job_divide <= 1'b1;
                        job_start_memory <= 1'b0;
                        job_value_memory <= 1'b1;
                        job_value_address <= RHS_BASE + {3'd0, k};
                        job_value_rx <= system;
                        job_factor_memory <= 1'b0;
                        job_shift <= SHIFT_0;
                        job_to_factor <= 1'b0;
                        job_dest_address <= RHS_BASE + {3'd0, k};
                        job_dest_tx <= ~system;
                        job_dest_rx <= system;
                        job_go <= 1'b1;
                        system <= ~system;
                        state <= JOB_WAIT;
                        if (!system) begin
                            next_after_job <= NORMALIZE;
                        end else if (k == 3'd7) begin
                            i <= 3'd6;
                            next_after_job <= BACK;
                        end else begin
                            k <= k + 3'd1;
                            next_after_job <= PIVOT_READ;
                        end
                    end

                    // h[i] = y[i] - sum u[i][j] * h[j], TX then RX
                    BACK: begin
                        job_divide <= 1'b0;
                        job_start_memory <= 1'b1;
                        job_start_address <= RHS_BASE + {3'd0, i};
                        job_start_rx <= system;
                        job_value_memory <= 1'b1;
                        job_value_address <= RHS_BASE + {3'd0, i} + 6'd1;
                        job_value_rx <= system;
                        job_factor_memory <= 1'b1;
                        job_factor_address <= entry_address(i, i + 3'd1);
                        job_terms <= 3'd7 - i;
                        job_conjugate <= 1'b0;
                        job_complex <= 1'b1;
                        job_shift <= SHIFT_26;
                        job_round <= 1'b0;
                        job_to_factor <= 1'b0;
                        job_dest_address <= RHS_BASE + {3'd0, i};
                        job_dest_tx <= ~system;
                        job_dest_rx <= system;
                        job_go <= 1'b1;
                        system <= ~system;
                        state <= JOB_WAIT;
                        if (!system) begin
                            next_after_job <= BACK;
                        end else if (i == 3'd0) begin
                            next_after_job <= LOCK_REQUEST;
                        end else begin
                            i <= i - 3'd1;
                            next_after_job <= BACK;
                        end
                    end

                    // coefficient write under the chain's lock
                    LOCK_REQUEST: begin
                        empty <= 1'b1;
                        if (!lock_grant[solve_chain]) begin
                            lock_req[solve_chain] <= 1'b1;
                            update_chain <= solve_chain;
                            state <= LOCK_WAIT;
                        end
                    end
                    LOCK_WAIT: begin
                        if (lock_grant[solve_chain]) begin
                            tap <= 4'd0;
                            state <= TAP_WRITE;
                        end
                    end
                    TAP_WRITE: begin
                        tap <= tap + 4'd1;
                        if (!tap[3]) begin
                            mem_read_address <= RHS_BASE + {3'd0, tap[2:0]};
                            mem_read_tx <= 1'b1;
                            mem_read_rx <= 1'b1;
                        end
                        if (tap >= 4'd2 && tap <= 4'd9) begin
                            coef_we <= 1'b1;
                            coef_waddr <= {solve_chain, tap[2:0] - 3'd2};
                            coef_wdata_tx <= tap_word_tx;
                            coef_wdata_rx <= tap_word_rx;
                        end
                        if (tap == 4'd10) begin
                            state <= RELEASE;
                        end
                    end
                    RELEASE: begin
                        update_done_toggle <= ~update_done_toggle;
                        lock_req[solve_chain] <= 1'b0;
                        state <= CLOSE;
                    end
                    CLOSE: begin
                        if (!lock_grant[solve_chain]) begin
                            fit_busy <= 1'b0;
                            if (!aborted) begin
                                fit_fail <= 1'b0;
                                fit_done <= 1'b1;
                            end
                            state <= IDLE;
                        end
                    end

                    default: begin
                        state <= IDLE;
                    end
                endcase
            end
        end
    end

endmodule
