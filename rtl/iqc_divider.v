// Restoring divider, one quotient bit every two cycles.
// The quotient of {dividend_high, dividend_low} by divisor is formed MSB first.
// The subtraction and the choice of the new remainder sit in separate cycles, so
// no path holds a WIDTH-bit subtractor and the remainder mux together, and the
// remainder is tested for zero in a cycle of its own. The divisor must stay
// stable from start until done; a start while busy restarts.
module iqc_divider #(
    parameter integer WIDTH = 48,
    parameter integer QUOTIENT_WIDTH = 25
) (
    input  wire                      clk,
    input  wire                      rst_n,
    input  wire                      start,
    input  wire [WIDTH-1:0]          divisor,
    input  wire [WIDTH-1:0]          dividend_high,
    input  wire [QUOTIENT_WIDTH-1:0] dividend_low,
    output reg                       done,
    output reg  [QUOTIENT_WIDTH-1:0] quotient,
    output reg                       remainder_nonzero,
    output reg                       overflow
);

    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] CHECK = 3'd1;
    localparam [2:0] SUBTRACT = 3'd2;
    localparam [2:0] SELECT = 3'd3;
    localparam [2:0] FINISH = 3'd4;

    reg [2:0]                phase;
    reg [WIDTH-1:0]          remainder;
    reg [QUOTIENT_WIDTH-1:0] low_bits;
    reg [WIDTH-1:0]          difference;
    reg                      borrow;
    reg [7:0]                count;

    wire [WIDTH:0] candidate;
    wire [WIDTH:0] subtrahend;
    wire [WIDTH:0] trial;
    wire [WIDTH-1:0] next_remainder;

    // CHECK compares the remainder itself, the steps compare it shifted
    assign candidate = (phase == CHECK) ? {1'b0, remainder} : {remainder, low_bits[QUOTIENT_WIDTH-1]};
    assign subtrahend = {1'b0, divisor};
    assign trial = candidate - subtrahend;
    assign next_remainder = borrow ? candidate[WIDTH-1:0] : difference;

    always @(posedge clk) begin
        if (!rst_n) begin
            phase <= IDLE;
            remainder <= {WIDTH{1'b0}};
            low_bits <= {QUOTIENT_WIDTH{1'b0}};
            difference <= {WIDTH{1'b0}};
            borrow <= 1'b0;
            count <= 8'd0;
            done <= 1'b0;
            quotient <= {QUOTIENT_WIDTH{1'b0}};
            remainder_nonzero <= 1'b0;
            overflow <= 1'b0;
        end else begin
            done <= 1'b0;
            if (start) begin
                phase <= CHECK;
                remainder <= dividend_high;
                low_bits <= dividend_low;
                quotient <= {QUOTIENT_WIDTH{1'b0}};
                count <= 8'd0;
            end else begin
                case (phase)
                    CHECK: begin
                        overflow <= ~trial[WIDTH];
                        if (trial[WIDTH]) begin
                            phase <= SUBTRACT;
                        end else begin
                            phase <= IDLE;
                            remainder_nonzero <= 1'b1;
                            done <= 1'b1;
                        end
                    end
                    SUBTRACT: begin
                        difference <= trial[WIDTH-1:0];
                        borrow <= trial[WIDTH];
                        phase <= SELECT;
                    end
                    SELECT: begin
                        remainder <= next_remainder;
                        quotient <= {quotient[QUOTIENT_WIDTH-2:0], ~borrow};
                        low_bits <= {low_bits[QUOTIENT_WIDTH-2:0], 1'b0};
                        count <= count + 8'd1;
                        if (count == QUOTIENT_WIDTH[7:0] - 8'd1) begin
                            phase <= FINISH;
                        end else begin
                            phase <= SUBTRACT;
                        end
                    end
                    FINISH: begin
                        remainder_nonzero <= |remainder;
                        done <= 1'b1;
                        phase <= IDLE;
                    end
                    default: begin
                        phase <= IDLE;
                    end
                endcase
            end
        end
    end

endmodule
