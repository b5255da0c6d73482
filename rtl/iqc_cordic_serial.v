// Serial CORDIC, one iteration a cycle, bit-exact with iqc_cordic.
// It folds the phase into a quadrant start vector and a 22-bit residual angle,
// runs the same 16 rotations on 20-bit x and y, and rounds away 4 guard bits.
// A phase takes 17 cycles from start to done.
module iqc_cordic_serial (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire [31:0] phase,
    output reg         done,
    output wire [15:0] cos_out,
    output wire [15:0] sin_out
);

    localparam signed [19:0] X_INIT = 20'sd310914;

    reg signed [19:0] x;
    reg signed [19:0] y;
    reg signed [21:0] z;
    reg [3:0]         iteration;
    reg               busy;

    // Quadrant and residual angle
    wire [1:0] quadrant;

    assign quadrant = phase[31:30] + {1'b0, phase[29]};

    // atan(2^-i) in 2^-24 turn
    reg signed [21:0] angle;

    always @(*) begin
        case (iteration)
            4'd0: angle = 22'sd2097152;
            4'd1: angle = 22'sd1238021;
            4'd2: angle = 22'sd654136;
            4'd3: angle = 22'sd332050;
            4'd4: angle = 22'sd166669;
            4'd5: angle = 22'sd83416;
            4'd6: angle = 22'sd41718;
            4'd7: angle = 22'sd20860;
            4'd8: angle = 22'sd10430;
            4'd9: angle = 22'sd5215;
            4'd10: angle = 22'sd2608;
            4'd11: angle = 22'sd1304;
            4'd12: angle = 22'sd652;
            4'd13: angle = 22'sd326;
            4'd14: angle = 22'sd163;
            default: angle = 22'sd81;
        endcase
    end

    // Rotation step
    wire signed [19:0] x_shifted;
    wire signed [19:0] y_shifted;
    wire signed [19:0] x_rounded;
    wire signed [19:0] y_rounded;

    assign x_shifted = x >>> iteration;
    assign y_shifted = y >>> iteration;
    assign x_rounded = x + 20'sd8;
    assign y_rounded = y + 20'sd8;
    assign cos_out = x_rounded[19:4];
    assign sin_out = y_rounded[19:4];

    always @(posedge clk) begin
        if (!rst_n) begin
            x <= 20'sd0;
            y <= 20'sd0;
            z <= 22'sd0;
            iteration <= 4'd0;
            busy <= 1'b0;
            done <= 1'b0;
        end else begin
            done <= 1'b0;
            if (start) begin
                case (quadrant)
                    2'd0: begin
                        x <= X_INIT;
                        y <= 20'sd0;
                    end
                    2'd1: begin
                        x <= 20'sd0;
                        y <= X_INIT;
                    end
                    2'd2: begin
                        x <= -X_INIT;
                        y <= 20'sd0;
                    end
                    default: begin
                        x <= 20'sd0;
                        y <= -X_INIT;
                    end
                endcase
                z <= phase[29:8];
                iteration <= 4'd0;
                busy <= 1'b1;
            end else if (busy) begin
                if (!z[21]) begin
                    x <= x - y_shifted;
                    y <= y + x_shifted;
                    z <= z - angle;
                end else begin
                    x <= x + y_shifted;
                    y <= y - x_shifted;
                    z <= z + angle;
                end
                iteration <= iteration + 4'd1;
                if (iteration == 4'd15) begin
                    busy <= 1'b0;
                    done <= 1'b1;
                end
            end
        end
    end

endmodule
