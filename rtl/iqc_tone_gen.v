// Tone generator: NCO, CORDIC and amplitude scaling in front of the tone_data pin flops.
// An accepted tone_start loads the phase with 0 one edge later, and the phase then steps by
// F << 12 every cycle until tone_stop. Each phase runs through the CORDIC and is scaled by A,
// so the first sample reaches the pins 11 edges after the tone gen takes tone_start.
module iqc_tone_gen (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        tone_start,
    input  wire [19:0] tone_freq,
    input  wire [7:0]  tone_amp,
    input  wire        tone_stop,
    output reg  [31:0] tone_data,
    output reg         tone_valid,
    output wire        tone_running
);

    // Start and stop
    reg       starting;
    reg       running;
    reg [3:0] drain;

    wire accept_start = tone_start & ~tone_running;

    always @(posedge clk) begin
        if (!rst_n) begin
            starting <= 1'b0;
            running <= 1'b0;
            drain <= 4'd0;
        end else if (tone_stop & (starting | running)) begin
            starting <= 1'b0;
            running <= 1'b0;
            // The CORDIC, the scaling and the pin flops still hold samples for 10 cycles
            drain <= 4'd10;
        end else begin
            starting <= accept_start;
            running <= running | starting;
            if (drain != 4'd0) begin
                drain <= drain - 4'd1;
            end
        end
    end

    assign tone_running = starting | running | (drain != 4'd0);

    // NCO. The phase step F << 12 leaves bits 11:0 at zero, so only bits 31:12 are kept.
    reg [19:0] phase;

    always @(posedge clk) begin
        if (starting) begin
            phase <= 20'd0;
        end else if (running) begin
            phase <= phase + tone_freq;
        end
    end

    wire        wave_valid;
    wire [15:0] wave_cos;
    wire [15:0] wave_sin;

    iqc_cordic u_cordic (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (running),
        .in_phase  ({phase, 12'd0}),
        .out_valid (wave_valid),
        .out_cos   (wave_cos),
        .out_sin   (wave_sin)
    );

    // Amplitude scaling
    wire signed [8:0]  amplitude = {1'b0, tone_amp};
    wire signed [24:0] product_i = $signed(wave_cos) * amplitude;
    wire signed [24:0] product_q = $signed(wave_sin) * amplitude;

    reg        scaled_valid;
    reg [15:0] scaled_i;
    reg [15:0] scaled_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            scaled_valid <= 1'b0;
        end else begin
            scaled_valid <= wave_valid;
        end
    end

    always @(posedge clk) begin
        scaled_i <= product_i[23:8];
        scaled_q <= product_q[23:8];
    end

    // Pin flops
    always @(posedge clk) begin
        if (!rst_n) begin
            tone_valid <= 1'b0;
            tone_data <= 32'd0;
        end else begin
            tone_valid <= scaled_valid;
            tone_data <= scaled_valid ? {scaled_i, scaled_q} : 32'd0;
        end
    end

endmodule
