// Pipelined rotation-mode CORDIC: sine and cosine of a 32-bit phase.
// The phase is folded to a quadrant and a residual angle in [-45, 45) degrees, and the
// quadrant picks the start vector, so no output negation is needed. Sixteen iterations
// follow, three in the first stage, two in each of the next six and the last one in the
// output stage together with the rounding, so a result leaves 8 register stages after its phase.
module iqc_cordic (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        in_valid,
    input  wire [31:0] in_phase,
    output wire        out_valid,
    output wire [15:0] out_cos,
    output wire [15:0] out_sin
);

    localparam signed [19:0] X_INIT = 20'sd310914;

    // Arctangent of 2^-i in units of 2^-24 turn
    function signed [21:0] arctangent;
        input integer index;
        begin
            case (index)
                0:       arctangent = 22'sd2097152;
                1:       arctangent = 22'sd1238021;
                2:       arctangent = 22'sd654136;
                3:       arctangent = 22'sd332050;
                4:       arctangent = 22'sd166669;
                5:       arctangent = 22'sd83416;
                6:       arctangent = 22'sd41718;
                7:       arctangent = 22'sd20860;
                8:       arctangent = 22'sd10430;
                9:       arctangent = 22'sd5215;
                10:      arctangent = 22'sd2608;
                11:      arctangent = 22'sd1304;
                12:      arctangent = 22'sd652;
                13:      arctangent = 22'sd326;
                14:      arctangent = 22'sd163;
                default: arctangent = 22'sd81;
            endcase
        end
    endfunction

    // Quadrant fold
    wire [1:0] quadrant = in_phase[31:30] + {1'b0, in_phase[29]};
    wire signed [21:0] angle_0 = in_phase[29:8];

    reg signed [19:0] x_0;
    reg signed [19:0] y_0;

    always @(*) begin
        case (quadrant)
            2'd0: begin
                x_0 = X_INIT;
                y_0 = 20'sd0;
            end
            2'd1: begin
                x_0 = 20'sd0;
                y_0 = X_INIT;
            end
            2'd2: begin
                x_0 = -X_INIT;
                y_0 = 20'sd0;
            end
            default: begin
                x_0 = 20'sd0;
                y_0 = -X_INIT;
            end
        endcase
    end

    // Iterations 0 to 2
    wire up_0 = ~angle_0[21];
    wire signed [19:0] x_1 = up_0 ? x_0 - y_0 : x_0 + y_0;
    wire signed [19:0] y_1 = up_0 ? y_0 + x_0 : y_0 - x_0;
    wire signed [21:0] angle_1 = up_0 ? angle_0 - arctangent(0) : angle_0 + arctangent(0);

    wire up_1 = ~angle_1[21];
    wire signed [19:0] x_2 = up_1 ? x_1 - (y_1 >>> 1) : x_1 + (y_1 >>> 1);
    wire signed [19:0] y_2 = up_1 ? y_1 + (x_1 >>> 1) : y_1 - (x_1 >>> 1);
    wire signed [21:0] angle_2 = up_1 ? angle_1 - arctangent(1) : angle_1 + arctangent(1);

    wire up_2 = ~angle_2[21];
    wire signed [19:0] x_3 = up_2 ? x_2 - (y_2 >>> 2) : x_2 + (y_2 >>> 2);
    wire signed [19:0] y_3 = up_2 ? y_2 + (x_2 >>> 2) : y_2 - (x_2 >>> 2);
    wire signed [21:0] angle_3 = up_2 ? angle_2 - arctangent(2) : angle_2 + arctangent(2);

    reg  [7:0]   valid_stage;
    reg  [139:0] x_stage;
    reg  [139:0] y_stage;
    reg  [131:0] angle_stage;
    reg          up_6;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_stage <= 8'd0;
        end else begin
            valid_stage <= {valid_stage[6:0], in_valid};
        end
    end

    always @(posedge clk) begin
        x_stage[19:0] <= x_3;
        y_stage[19:0] <= y_3;
        angle_stage[21:0] <= angle_3;
    end

    // Iterations 3 to 14, two a stage
    genvar stage;
    generate
        for (stage = 1; stage <= 6; stage = stage + 1) begin : pair
            localparam integer FIRST = 2 * stage + 1;

            wire signed [19:0] x_in = x_stage[20 * stage - 1 -: 20];
            wire signed [19:0] y_in = y_stage[20 * stage - 1 -: 20];
            wire signed [21:0] angle_in = angle_stage[22 * stage - 1 -: 22];

            wire up_a = ~angle_in[21];
            wire signed [19:0] x_a = up_a ? x_in - (y_in >>> FIRST) : x_in + (y_in >>> FIRST);
            wire signed [19:0] y_a = up_a ? y_in + (x_in >>> FIRST) : y_in - (x_in >>> FIRST);
            wire signed [21:0] angle_a = up_a ? angle_in - arctangent(FIRST) : angle_in + arctangent(FIRST);

            wire up_b = ~angle_a[21];
            wire signed [19:0] x_b = up_b ? x_a - (y_a >>> (FIRST + 1)) : x_a + (y_a >>> (FIRST + 1));
            wire signed [19:0] y_b = up_b ? y_a + (x_a >>> (FIRST + 1)) : y_a - (x_a >>> (FIRST + 1));
            wire signed [21:0] angle_b = up_b ? angle_a - arctangent(FIRST + 1) : angle_a + arctangent(FIRST + 1);

            always @(posedge clk) begin
                x_stage[20 * stage +: 20] <= x_b;
                y_stage[20 * stage +: 20] <= y_b;
            end

            // The last iteration needs only the direction
            if (stage < 6) begin : angle_register
                always @(posedge clk) begin
                    angle_stage[22 * stage +: 22] <= angle_b;
                end
            end else begin : direction_register
                always @(posedge clk) begin
                    up_6 <= ~angle_b[21];
                end
            end
        end
    endgenerate

    // Iteration 15 and rounding to 16 bits
    wire signed [19:0] x_6 = x_stage[139:120];
    wire signed [19:0] y_6 = y_stage[139:120];
    wire signed [19:0] x_last = up_6 ? x_6 - (y_6 >>> 15) : x_6 + (y_6 >>> 15);
    wire signed [19:0] y_last = up_6 ? y_6 + (x_6 >>> 15) : y_6 - (x_6 >>> 15);
    wire signed [19:0] x_round = x_last + 20'sd8;
    wire signed [19:0] y_round = y_last + 20'sd8;

    reg [15:0] cos_out;
    reg [15:0] sin_out;

    always @(posedge clk) begin
        cos_out <= x_round[19:4];
        sin_out <= y_round[19:4];
    end

    assign out_valid = valid_stage[7];
    assign out_cos = cos_out;
    assign out_sin = sin_out;

endmodule
