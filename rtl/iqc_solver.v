// Per-tone solver: image-to-tone ratio of each capture, conditioning figure,
// third-capture decision and the separated TX and RX image terms.
// Each slot's sums start a fixed sequence of steps on one Booth shift-and-add
// multiplier (24 cycles a product) and one restoring divider: tone power, the
// decision after slot 1, then the real and imaginary ratio. After the tone's
// last slot the terms are combined and the 256-bit results entry is presented.
module iqc_solver (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         run_abort,

    // tone context from the sequencer
    input  wire         new_tone,
    input  wire [1:0]   chain,
    input  wire [19:0]  solve_freq,
    input  wire         deferred,
    input  wire [15:0]  cond_thresh,

    // sums from the correlator
    input  wire         corr_valid,
    input  wire [1:0]   corr_slot,
    input  wire [43:0]  corr_t_re,
    input  wire [43:0]  corr_t_im,
    input  wire [43:0]  corr_i_re,
    input  wire [43:0]  corr_i_im,

    // decision and result to the sequencer
    output reg          decision_valid,
    output reg          need_third,
    output reg          result_valid,
    output wire [255:0] result_entry
);

    // Steps of one slot, in order
    localparam [3:0] STEP_POWER_RE = 4'd0;
    localparam [3:0] STEP_POWER_IM = 4'd1;
    localparam [3:0] STEP_KAPPA = 4'd2;
    localparam [3:0] STEP_NUM_RE_A = 4'd3;
    localparam [3:0] STEP_NUM_RE_B = 4'd4;
    localparam [3:0] STEP_RHO_RE = 4'd5;
    localparam [3:0] STEP_NUM_IM_A = 4'd6;
    localparam [3:0] STEP_NUM_IM_B = 4'd7;
    localparam [3:0] STEP_RHO_IM = 4'd8;

    localparam [3:0] IDLE = 4'd0;
    localparam [3:0] MUL_LOAD = 4'd1;
    localparam [3:0] MUL_RUN = 4'd2;
    localparam [3:0] MUL_DONE = 4'd3;
    localparam [3:0] DIV_LOAD = 4'd4;
    localparam [3:0] DIV_WAIT = 4'd5;
    localparam [3:0] COMBINE = 4'd6;
    localparam [3:0] SCALE = 4'd7;
    localparam [3:0] CLAMP = 4'd8;
    localparam [3:0] COMBINE_THIRD = 4'd9;

    reg [3:0]          state;
    reg [3:0]          step;
    reg [1:0]          slot;

    // slot terms
    reg signed [23:0]  t_re;
    reg signed [23:0]  t_im;
    reg signed [23:0]  i_re;
    reg signed [23:0]  i_im;

    // powers, numerator, divider operands
    reg [47:0]         power;
    reg [47:0]         power0;
    reg signed [48:0]  numerator;
    reg [47:0]         magnitude;
    reg                negative;
    reg                power_zero;
    reg                power0_larger;
    reg                kappa_step;
    reg                div_start;

    // ratios and figures of the tone
    reg signed [23:0]  rho0_re;
    reg signed [23:0]  rho0_im;
    reg signed [23:0]  rho1_re;
    reg signed [23:0]  rho1_im;
    reg signed [23:0]  rho2_re;
    reg signed [23:0]  rho2_im;
    reg [15:0]         kappa;
    reg                three;
    reg                deferred_seen;
    reg                sat;

    // three-capture sums, then the unclamped terms
    reg signed [25:0]  s_re;
    reg signed [25:0]  s_im;
    reg signed [25:0]  t3_re;
    reg signed [25:0]  t3_im;

    // image terms
    reg signed [23:0]  tx_re;
    reg signed [23:0]  tx_im;
    reg signed [23:0]  rx_re;
    reg signed [23:0]  rx_im;

    // multiplier
    reg signed [23:0]  mul_a;
    reg signed [25:0]  mul_high;
    reg [23:0]         mul_low;
    reg                mul_prev;
    reg [4:0]          mul_count;

    // Sums to 24-bit terms: >>> 16 then clamp
    function [24:0] term_of;
        input [43:0] sum;
        begin
            if (sum[43:39] == 5'b00000 || sum[43:39] == 5'b11111) begin
                term_of = {1'b0, sum[39:16]};
            end else if (sum[43]) begin
                term_of = {1'b1, 24'h800000};
            end else begin
                term_of = {1'b1, 24'h7FFFFF};
            end
        end
    endfunction

    // Clamp a 28-bit value to 24 bits, flag in bit 24
    function [24:0] clamp24;
        input signed [27:0] value;
        begin
            if (value > 28'sd8388607) begin
                clamp24 = {1'b1, 24'h7FFFFF};
            end else if (value < -28'sd8388608) begin
                clamp24 = {1'b1, 24'h800000};
            end else begin
                clamp24 = {1'b0, value[23:0]};
            end
        end
    endfunction

    wire [24:0] t_re_term;
    wire [24:0] t_im_term;
    wire [24:0] i_re_term;
    wire [24:0] i_im_term;

    assign t_re_term = term_of(corr_t_re);
    assign t_im_term = term_of(corr_t_im);
    assign i_re_term = term_of(corr_i_re);
    assign i_im_term = term_of(corr_i_im);

    // Multiplier operands by step
    reg signed [23:0] operand_a;
    reg signed [23:0] operand_b;

    always @(*) begin
        case (step)
            STEP_POWER_RE: begin
                operand_a = t_re;
                operand_b = t_re;
            end
            STEP_POWER_IM: begin
                operand_a = t_im;
                operand_b = t_im;
            end
            STEP_NUM_RE_A: begin
                operand_a = i_re;
                operand_b = t_re;
            end
            STEP_NUM_RE_B: begin
                operand_a = i_im;
                operand_b = t_im;
            end
            STEP_NUM_IM_A: begin
                operand_a = i_re;
                operand_b = t_im;
            end
            default: begin
                operand_a = i_im;
                operand_b = t_re;
            end
        endcase
    end

    // Booth step
    wire [1:0]         booth_pair;
    wire signed [25:0] mul_a_wide;
    wire signed [25:0] booth_addend;
    wire signed [25:0] booth_sum;
    wire signed [49:0] product_wide;
    wire signed [47:0] product;

    assign booth_pair = {mul_low[0], mul_prev};
    assign mul_a_wide = {{2{mul_a[23]}}, mul_a};
    assign booth_addend = (booth_pair == 2'b01) ? mul_a_wide : ((booth_pair == 2'b10) ? -mul_a_wide : 26'sd0);
    assign booth_sum = mul_high + booth_addend;
    assign product_wide = {mul_high, mul_low};
    assign product = product_wide[47:0];

    // Divider
    wire [47:0] divisor;
    wire [47:0] dividend_high;
    wire [24:0] dividend_low;
    wire        div_done;
    wire [24:0] quotient;
    wire        remainder_nonzero;
    wire        div_overflow;

    assign divisor = kappa_step ? (power0_larger ? power0 : power) : power;
    assign dividend_high = kappa_step ? {9'd0, magnitude[47:9]} : {2'd0, magnitude[47:2]};
    assign dividend_low = kappa_step ? {magnitude[8:0], 16'd0} : {magnitude[1:0], 23'd0};

    iqc_divider #(
        .WIDTH(48),
        .QUOTIENT_WIDTH(25)
    ) u_divider (
        .clk(clk),
        .rst_n(rst_n),
        .start(div_start),
        .divisor(divisor),
        .dividend_high(dividend_high),
        .dividend_low(dividend_low),
        .done(div_done),
        .quotient(quotient),
        .remainder_nonzero(remainder_nonzero),
        .overflow(div_overflow)
    );

    // Quotient to a signed ratio, flag in bit 24
    wire [25:0] rounded_up;
    reg  [24:0] ratio;

    assign rounded_up = {1'b0, quotient} + {25'd0, remainder_nonzero};

    always @(*) begin
        if (power_zero) begin
            ratio = {1'b1, 24'd0};
        end else if (div_overflow) begin
            ratio = negative ? {1'b1, 24'h800000} : {1'b1, 24'h7FFFFF};
        end else if (!negative) begin
            ratio = (quotient[24:23] != 2'b00) ? {1'b1, 24'h7FFFFF} : {1'b0, quotient[23:0]};
        end else begin
            ratio = (rounded_up > 26'h0800000) ? {1'b1, 24'h800000} : {1'b0, -rounded_up[23:0]};
        end
    end

    wire [15:0] kappa_value;

    assign kappa_value = div_overflow ? 16'd0 : ((quotient[24:16] != 9'd0) ? 16'hFFFF : quotient[15:0]);

    // Term combination
    wire signed [25:0] two_tx_re;
    wire signed [25:0] two_tx_im;
    wire signed [25:0] two_rx_re;
    wire signed [25:0] two_rx_im;
    wire signed [27:0] three_tx_re;
    wire signed [27:0] three_tx_im;
    wire signed [27:0] three_rx_re;
    wire signed [27:0] three_rx_im;
    wire [24:0]        tx_re_clamped;
    wire [24:0]        tx_im_clamped;
    wire [24:0]        rx_re_clamped;
    wire [24:0]        rx_im_clamped;

    wire signed [25:0] rho0_re_wide;
    wire signed [25:0] rho0_im_wide;
    wire signed [25:0] rho1_re_wide;
    wire signed [25:0] rho1_im_wide;
    wire signed [25:0] rho2_re_wide;
    wire signed [25:0] rho2_im_wide;
    wire signed [27:0] s_re_wide;
    wire signed [27:0] s_im_wide;
    wire signed [27:0] t3_re_wide;
    wire signed [27:0] t3_im_wide;

    assign rho0_re_wide = {{2{rho0_re[23]}}, rho0_re};
    assign rho0_im_wide = {{2{rho0_im[23]}}, rho0_im};
    assign rho1_re_wide = {{2{rho1_re[23]}}, rho1_re};
    assign rho1_im_wide = {{2{rho1_im[23]}}, rho1_im};
    assign rho2_re_wide = {{2{rho2_re[23]}}, rho2_re};
    assign rho2_im_wide = {{2{rho2_im[23]}}, rho2_im};
    assign s_re_wide = {{2{s_re[25]}}, s_re};
    assign s_im_wide = {{2{s_im[25]}}, s_im};
    assign t3_re_wide = {{2{t3_re[25]}}, t3_re};
    assign t3_im_wide = {{2{t3_im[25]}}, t3_im};
    assign two_tx_re = s_re >>> 1;
    assign two_tx_im = s_im >>> 1;
    assign two_rx_re = t3_re >>> 1;
    assign two_rx_im = t3_im >>> 1;
    assign three_tx_re = (s_re_wide + s_re_wide + s_re_wide - t3_im_wide) >>> 3;
    assign three_tx_im = (s_im_wide + s_im_wide + s_im_wide + t3_re_wide) >>> 3;
    assign three_rx_re = (s_im_wide + t3_re_wide + t3_re_wide + t3_re_wide) >>> 3;
    assign three_rx_im = (t3_im_wide + t3_im_wide + t3_im_wide - s_re_wide) >>> 3;
    assign tx_re_clamped = clamp24(s_re_wide);
    assign tx_im_clamped = clamp24(s_im_wide);
    assign rx_re_clamped = clamp24(t3_re_wide);
    assign rx_im_clamped = clamp24(t3_im_wide);

    // Results entry
    assign result_entry = {12'd0, solve_freq, 10'd0, chain, sat, deferred_seen, three, 1'b1, kappa,
                           rho2_im[23:8], rho2_re[23:8], rho1_im[23:8], rho1_re[23:8],
                           rho0_im[23:8], rho0_re[23:8], rx_im, rx_re, tx_im, tx_re};

    always @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            step <= STEP_POWER_RE;
            slot <= 2'd0;
            t_re <= 24'sd0;
            t_im <= 24'sd0;
            i_re <= 24'sd0;
            i_im <= 24'sd0;
            power <= 48'd0;
            power0 <= 48'd0;
            numerator <= 49'sd0;
            magnitude <= 48'd0;
            negative <= 1'b0;
            power_zero <= 1'b0;
            power0_larger <= 1'b0;
            kappa_step <= 1'b0;
            div_start <= 1'b0;
            rho0_re <= 24'sd0;
            rho0_im <= 24'sd0;
            rho1_re <= 24'sd0;
            rho1_im <= 24'sd0;
            rho2_re <= 24'sd0;
            rho2_im <= 24'sd0;
            kappa <= 16'd0;
            three <= 1'b0;
            deferred_seen <= 1'b0;
            sat <= 1'b0;
            s_re <= 26'sd0;
            s_im <= 26'sd0;
            t3_re <= 26'sd0;
            t3_im <= 26'sd0;
            tx_re <= 24'sd0;
            tx_im <= 24'sd0;
            rx_re <= 24'sd0;
            rx_im <= 24'sd0;
            mul_a <= 24'sd0;
            mul_high <= 26'sd0;
            mul_low <= 24'd0;
            mul_prev <= 1'b0;
            mul_count <= 5'd0;
            decision_valid <= 1'b0;
            need_third <= 1'b0;
            result_valid <= 1'b0;
        end else begin
            decision_valid <= 1'b0;
            result_valid <= 1'b0;
            div_start <= 1'b0;

            case (state)
                // slot sums in
                IDLE: begin
                    if (corr_valid) begin
                        t_re <= t_re_term[23:0];
                        t_im <= t_im_term[23:0];
                        i_re <= i_re_term[23:0];
                        i_im <= i_im_term[23:0];
                        if (t_re_term[24] || t_im_term[24] || i_re_term[24] || i_im_term[24]) begin
                            sat <= 1'b1;
                        end
                        slot <= corr_slot;
                        if (corr_slot == 2'd2) begin
                            three <= 1'b1;
                            deferred_seen <= deferred;
                        end
                        step <= STEP_POWER_RE;
                        state <= MUL_LOAD;
                    end
                end

                // product
                MUL_LOAD: begin
                    mul_a <= operand_a;
                    mul_high <= 26'sd0;
                    mul_low <= operand_b;
                    mul_prev <= 1'b0;
                    mul_count <= 5'd23;
                    state <= MUL_RUN;
                end
                MUL_RUN: begin
                    mul_high <= booth_sum >>> 1;
                    mul_low <= {booth_sum[0], mul_low[23:1]};
                    mul_prev <= mul_low[0];
                    mul_count <= mul_count - 5'd1;
                    if (mul_count == 5'd0) begin
                        state <= MUL_DONE;
                    end
                end
                MUL_DONE: begin
                    case (step)
                        STEP_POWER_RE: begin
                            power <= product;
                            step <= STEP_POWER_IM;
                            state <= MUL_LOAD;
                        end
                        STEP_POWER_IM: begin
                            power <= power + product;
                            if (slot == 2'd1) begin
                                step <= STEP_KAPPA;
                                state <= DIV_LOAD;
                            end else begin
                                step <= STEP_NUM_RE_A;
                                state <= MUL_LOAD;
                            end
                        end
                        STEP_NUM_RE_A: begin
                            numerator <= {product[47], product};
                            step <= STEP_NUM_RE_B;
                            state <= MUL_LOAD;
                        end
                        STEP_NUM_RE_B: begin
                            numerator <= numerator - {product[47], product};
                            step <= STEP_RHO_RE;
                            state <= DIV_LOAD;
                        end
                        STEP_NUM_IM_A: begin
                            numerator <= {product[47], product};
                            step <= STEP_NUM_IM_B;
                            state <= MUL_LOAD;
                        end
                        default: begin
                            numerator <= numerator + {product[47], product};
                            step <= STEP_RHO_IM;
                            state <= DIV_LOAD;
                        end
                    endcase
                end

                // division operands
                DIV_LOAD: begin
                    if (step == STEP_KAPPA) begin
                        kappa_step <= 1'b1;
                        power0_larger <= (power0 > power);
                        magnitude <= (power0 > power) ? power : power0;
                        negative <= 1'b0;
                    end else begin
                        kappa_step <= 1'b0;
                        magnitude <= numerator[48] ? -numerator[47:0] : numerator[47:0];
                        negative <= numerator[48];
                    end
                    power_zero <= (power == 48'd0);
                    div_start <= 1'b1;
                    state <= DIV_WAIT;
                end
                DIV_WAIT: begin
                    if (div_done) begin
                        case (step)
                            STEP_KAPPA: begin
                                kappa <= kappa_value;
                                need_third <= (kappa_value < cond_thresh);
                                decision_valid <= 1'b1;
                                step <= STEP_NUM_RE_A;
                                state <= MUL_LOAD;
                            end
                            STEP_RHO_RE: begin
                                if (slot == 2'd0) begin
                                    rho0_re <= ratio[23:0];
                                end else if (slot == 2'd1) begin
                                    rho1_re <= ratio[23:0];
                                end else begin
                                    rho2_re <= ratio[23:0];
                                end
                                if (ratio[24]) begin
                                    sat <= 1'b1;
                                end
                                step <= STEP_NUM_IM_A;
                                state <= MUL_LOAD;
                            end
                            default: begin
                                if (slot == 2'd0) begin
                                    rho0_im <= ratio[23:0];
                                end else if (slot == 2'd1) begin
                                    rho1_im <= ratio[23:0];
                                end else begin
                                    rho2_im <= ratio[23:0];
                                end
                                if (ratio[24]) begin
                                    sat <= 1'b1;
                                end
                                if (slot == 2'd0) begin
                                    power0 <= power;
                                    state <= IDLE;
                                end else if (slot == 2'd1 && need_third) begin
                                    state <= IDLE;
                                end else begin
                                    state <= COMBINE;
                                end
                            end
                        endcase
                    end
                end

                // s = rho0 - rho1 - j*rho2, t = rho0 + rho1 + rho2; rho2 is 0 without slot 2
                COMBINE: begin
                    s_re <= rho0_re_wide - rho1_re_wide;
                    s_im <= rho0_im_wide - rho1_im_wide;
                    t3_re <= rho0_re_wide + rho1_re_wide;
                    t3_im <= rho0_im_wide + rho1_im_wide;
                    state <= COMBINE_THIRD;
                end
                COMBINE_THIRD: begin
                    s_re <= s_re + rho2_im_wide;
                    s_im <= s_im - rho2_re_wide;
                    t3_re <= t3_re + rho2_re_wide;
                    t3_im <= t3_im + rho2_im_wide;
                    state <= SCALE;
                end
                // terms before the clamp, into the sum registers
                SCALE: begin
                    s_re <= three ? three_tx_re[25:0] : two_tx_re;
                    s_im <= three ? three_tx_im[25:0] : two_tx_im;
                    t3_re <= three ? three_rx_re[25:0] : two_rx_re;
                    t3_im <= three ? three_rx_im[25:0] : two_rx_im;
                    state <= CLAMP;
                end
                default: begin
                    tx_re <= tx_re_clamped[23:0];
                    tx_im <= tx_im_clamped[23:0];
                    rx_re <= rx_re_clamped[23:0];
                    rx_im <= rx_im_clamped[23:0];
                    if (tx_re_clamped[24] || tx_im_clamped[24] || rx_re_clamped[24] || rx_im_clamped[24]) begin
                        sat <= 1'b1;
                    end
                    result_valid <= 1'b1;
                    state <= IDLE;
                end
            endcase

            // A new tone or an abort only touches the state and the tone's flags, so
            // the datapath enables do not wait for these late inputs.
            if (run_abort || new_tone) begin
                state <= IDLE;
                rho2_re <= 24'sd0;
                rho2_im <= 24'sd0;
                three <= 1'b0;
                deferred_seen <= 1'b0;
                sat <= 1'b0;
                decision_valid <= 1'b0;
                result_valid <= 1'b0;
            end
        end
    end

endmodule
