`timescale 1ps/1ps
// Unit bench of the tone generator's hold-off (ECO 2): a stop, a start and a one-cycle reset at every edge after a stop
module tb_tone_gen_holdoff;

    // Edges from the stop edge S: tv = S + DRAIN, tone_running 1 through S + HOLD - 1
    localparam integer DRAIN = 10;
    localparam integer HOLD = 22;
    localparam integer FIRST_SAMPLE = 11;
    localparam integer OFFSETS = HOLD + 2;
    localparam integer NEVER = 1 << 30;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    reg tone_start = 1'b0;
    reg [19:0] tone_freq = 20'd0;
    reg [7:0] tone_amp = 8'd0;
    reg tone_stop = 1'b0;
    wire [31:0] tone_data;
    wire tone_valid;
    wire tone_running;

    iqc_tone_gen dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .tone_start   (tone_start),
        .tone_freq    (tone_freq),
        .tone_amp     (tone_amp),
        .tone_stop    (tone_stop),
        .tone_data    (tone_data),
        .tone_valid   (tone_valid),
        .tone_running (tone_running)
    );

    always #452 clk = ~clk;

    // The sequencer's input flop of tone_running
    reg tone_busy = 1'b0;

    always @(posedge clk) begin
        tone_busy <= rst_n ? tone_running : 1'b0;
    end

    // CORDIC outputs of the 1,024 grid phases, from the model
    reg [31:0] cordic_grid [0:1023];

    function [31:0] grid_sample(input [19:0] freq, input [7:0] amp, input integer n);
        integer bin;
        integer cosine;
        integer sine;
        begin
            bin = $signed(freq) / 1024;
            cosine = $signed(cordic_grid[(n * bin) & 1023][31:16]);
            sine = $signed(cordic_grid[(n * bin) & 1023][15:0]);
            grid_sample = {16'((cosine * amp) >>> 8), 16'((sine * amp) >>> 8)};
        end
    endfunction

    // Expected ports after each edge, from the inputs taken at it
    integer edge_count = 0;
    integer errors = 0;
    integer samples_checked = 0;
    reg     active = 1'b0;
    integer hold_last = -1;
    integer valid_first = NEVER;
    integer valid_last = NEVER;
    integer stop_edge = -1;
    reg [19:0] model_freq = 20'd0;
    reg [7:0]  model_amp = 8'd0;
    reg     model_running = 1'b0;
    reg     model_busy = 1'b0;
    reg     taken_start;
    reg     taken_stop;
    reg     taken_reset;

    // Where tone_running and tone_busy fell after the last stop, in edges after tv
    integer running_fell = -1;
    integer busy_fell = -1;

    always @(posedge clk) begin
        taken_start = tone_start;
        taken_stop = tone_stop;
        taken_reset = !rst_n;
    end

    task fault(input string text);
        begin
            errors = errors + 1;
            if (errors <= 20) begin
                $display("FAULT at edge %0d: %0s", edge_count, text);
            end
        end
    endtask

    always @(negedge clk) begin
        edge_count = edge_count + 1;
        model_busy = taken_reset ? 1'b0 : model_running;

        if (taken_reset) begin
            active = 1'b0;
            hold_last = -1;
            valid_first = NEVER;
            valid_last = NEVER;
        end else if (active && taken_stop) begin
            active = 1'b0;
            stop_edge = edge_count;
            hold_last = edge_count + HOLD - 1;
            valid_last = edge_count + DRAIN - 1;
            running_fell = -1;
            busy_fell = -1;
        end else if (!active && taken_start && !model_running) begin
            active = 1'b1;
            model_freq = tone_freq;
            model_amp = tone_amp;
            valid_first = edge_count + FIRST_SAMPLE;
            valid_last = NEVER;
        end
        model_running = active || edge_count <= hold_last;

        if (tone_running !== model_running) begin
            fault($sformatf("tone_running %b, expected %b (stop at %0d)", tone_running, model_running, stop_edge));
        end
        if (tone_busy !== model_busy) begin
            fault($sformatf("tone_busy %b, expected %b (stop at %0d)", tone_busy, model_busy, stop_edge));
        end
        if (edge_count >= valid_first && edge_count <= valid_last) begin
            if (tone_valid !== 1'b1 || tone_data !== grid_sample(model_freq, model_amp, edge_count - valid_first)) begin
                fault($sformatf("sample %0d: tone_valid %b tone_data %h, expected %h", edge_count - valid_first,
                                tone_valid, tone_data, grid_sample(model_freq, model_amp, edge_count - valid_first)));
            end
            samples_checked = samples_checked + 1;
        end else if (tone_valid !== 1'b0 || tone_data !== 32'd0) begin
            fault($sformatf("tone_valid %b tone_data %h, expected no sample", tone_valid, tone_data));
        end

        // Fall edges after a stop that no reset cut short
        if (stop_edge >= 0 && running_fell < 0 && tone_running === 1'b0) begin
            running_fell = edge_count - (stop_edge + DRAIN);
        end
        if (stop_edge >= 0 && busy_fell < 0 && tone_busy === 1'b0) begin
            busy_fell = edge_count - (stop_edge + DRAIN);
        end
    end

    // Stimulus, applied after a falling edge and taken at the next rising edge
    task next_edge;
        begin
            @(negedge clk);
            #1;
        end
    endtask

    task pulse_start;
        begin
            tone_start = 1'b1;
            next_edge;
            tone_start = 1'b0;
        end
    endtask

    task pulse_stop;
        begin
            tone_stop = 1'b1;
            next_edge;
            tone_stop = 1'b0;
        end
    endtask

    task pulse_reset;
        begin
            rst_n = 1'b0;
            next_edge;
            rst_n = 1'b1;
        end
    endtask

    // A new tone on the grid once the last one is over
    integer tones = 0;

    task new_tone(input integer samples);
        begin
            while (tone_running !== 1'b0 || tone_valid !== 1'b0) begin
                next_edge;
            end
            repeat (2) next_edge;
            tones = tones + 1;
            tone_freq = 20'(((tones * 37) % 1023 - 511) * 1024);
            tone_amp = 8'(60 + (tones * 53) % 196);
            pulse_start;
            repeat (samples) next_edge;
        end
    endtask

    // A tone already started by the trial runs a few samples and stops
    task finish_tone;
        begin
            if (active) begin
                repeat (5) next_edge;
                pulse_stop;
            end
            while (tone_running !== 1'b0 || tone_valid !== 1'b0) begin
                next_edge;
            end
            repeat (3) next_edge;
        end
    endtask

    // Edges after tv at which the spec has tone_running and tone_busy fall, and arms
    // a deferred capture and the next tone (the sequencer leaves its stop state on the
    // edge after it sees tone_busy at 0)
    integer holds_measured = 0;

    task check_hold(input integer trial, input integer offset);
        begin
            holds_measured = holds_measured + 1;
            if (running_fell != HOLD - DRAIN || busy_fell != HOLD - DRAIN + 1) begin
                fault($sformatf("trial %0d offset %0d: tone_running 0 from tv + %0d and tone_busy from tv + %0d, expected tv + 12 and tv + 13",
                                trial, offset, running_fell, busy_fell));
            end
        end
    endtask

    integer offset;
    integer trial;
    integer starts_taken;

    initial begin
        $readmemh("tests/cases/cordic_grid.hex", cordic_grid);
        repeat (3) next_edge;
        rst_n = 1'b1;
        next_edge;

        // A plain stop: the whole hold, and where the arming edges fall
        new_tone(30);
        pulse_stop;
        finish_tone;
        check_hold(0, -1);
        $display("MEASURE stop at tv - %0d: tone_running 0 from tv + %0d, tone_busy 0 from tv + %0d, deferred capture armed at tv + %0d, next tone at tv + %0d",
                 DRAIN, running_fell, busy_fell, busy_fell + 1, busy_fell + 2);

        // A second stop at each edge after the stop changes nothing
        for (offset = 1; offset < OFFSETS; offset = offset + 1) begin
            new_tone(20 + offset % 7);
            pulse_stop;
            repeat (offset - 1) next_edge;
            pulse_stop;
            finish_tone;
            check_hold(1, offset);
        end

        // A start at each edge from the stop on is taken only once tone_running is 0
        starts_taken = 0;
        for (offset = 0; offset < OFFSETS; offset = offset + 1) begin
            new_tone(20 + offset % 5);
            tone_stop = 1'b1;
            if (offset == 0) begin
                tone_start = 1'b1;
            end
            next_edge;
            tone_stop = 1'b0;
            tone_start = 1'b0;
            if (offset > 0) begin
                repeat (offset - 1) next_edge;
                pulse_start;
            end
            if (active) begin
                starts_taken = starts_taken + 1;
                if (offset < HOLD + 1) begin
                    fault($sformatf("start %0d edges after the stop taken inside the hold", offset));
                end
            end
            finish_tone;
            check_hold(2, offset);
        end
        if (starts_taken != OFFSETS - HOLD - 1) begin
            fault($sformatf("%0d starts taken after the hold, expected %0d", starts_taken, OFFSETS - HOLD - 1));
        end

        // A one-cycle reset at each edge from the stop on, and a start in the first cycle after it
        for (offset = 0; offset < OFFSETS; offset = offset + 1) begin
            new_tone(20 + offset % 3);
            tone_stop = 1'b1;
            rst_n = offset != 0;
            next_edge;
            tone_stop = 1'b0;
            rst_n = 1'b1;
            if (offset > 0) begin
                repeat (offset - 1) next_edge;
                pulse_reset;
            end
            tone_freq = 20'(((offset * 91) % 1023 - 511) * 1024);
            tone_amp = 8'(255 - offset);
            pulse_start;
            if (!active) begin
                fault($sformatf("start in the first cycle after a reset %0d edges after the stop not taken", offset));
            end
            repeat (FIRST_SAMPLE + 8) next_edge;
            pulse_stop;
            finish_tone;
            check_hold(3, offset);
        end

        $display("MEASURE tones %0d, holds measured %0d, samples checked %0d, errors %0d", tones, holds_measured,
                 samples_checked, errors);
        $display("VERDICT tone_gen_holdoff %s %0d 0", errors == 0 ? "PASS" : "FAIL", errors);
        $finish;
    end

endmodule
