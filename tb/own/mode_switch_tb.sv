// Rate switches at random points under traffic: clk_dp phases and results against the model
`timescale 1ns/100fs

module mode_switch_tb;

`include "bench_common.svh"

localparam real LIMIT_NS = `PULSE_LIMIT_NS;
localparam real RATE_SPLIT_NS = 0.565;
localparam int L_TONE = 12;
localparam int LOOPBACK_DELAY = 6;
localparam int SLOT_SAMPLES = 1024;
localparam int TONES = 8;
localparam int STROBE_IDLE = 16;
localparam int STROBE_RETRY = 256;
localparam int WITHDRAW_EDGES = 20;
localparam int BETWEEN_EDGES = 8;
localparam int HELD_WAIT_EDGES = 600;
localparam real APPLY_LIMIT_NS = 60000.0;
localparam real RUN_LIMIT_NS = 250000.0;

localparam logic [11:0] SETTLE_A = 12'h010;
localparam logic [11:0] SETTLE_B = 12'h014;
localparam logic [11:0] GUARD_A = 12'h018;
localparam logic [11:0] GUARD_B = 12'h01C;
localparam logic [11:0] COND_THRESH = 12'h020;
localparam logic [11:0] PIVOT_FLOOR = 12'h024;
localparam logic [11:0] COEF_VALID = 12'h028;
localparam logic [11:0] RESULT_BASE = 12'h800;
localparam logic [31:0] STATUS_W1C = 32'h0000_008E;

// Request points, in turn from round to round
localparam int POINT_STROBE = 0;
localparam int POINT_SLOT0 = 1;
localparam int POINT_SLOT1 = 2;
localparam int POINT_BETWEEN = 3;
localparam int POINT_RUN_START = 4;
localparam int POINT_KINDS = 5;

// Where a request landed
localparam int LANDED_WINDOW = 0;
localparam int LANDED_CAPTURE = 1;
localparam int LANDED_TONE = 2;
localparam int LANDED_BETWEEN = 3;

// Case under test
string       case_name;
int          case_chain;
logic [31:0] params [0:15];
logic [27:0] tones [0:63];
logic [111:0] channel [0:255];
logic [255:0] results [0:63];
logic [91:0] coef [0:31];
logic [31:0] cordic_grid [0:1023];

task automatic load_case(input int round);
    case_name = (round % 2 == 0) ? "minimal" : "modeswitch";
    case_chain = (round % 2 == 0) ? 0 : 1;
    $readmemh({"tests/cases/", case_name, "/params.hex"}, params);
    $readmemh({"tests/cases/", case_name, "/tones.hex"}, tones);
    $readmemh({"tests/cases/", case_name, "/channel.hex"}, channel);
    $readmemh({"tests/cases/", case_name, "/results.hex"}, results);
    $readmemh({"tests/cases/", case_name, "/coef.hex"}, coef);
endtask

// Tone sample n of a table entry
function automatic logic [31:0] tone_sample(input logic [27:0] entry, input int n);
    int bin;
    int line;
    int cosine;
    int sine;
    int amplitude;

    bin = $signed(entry[19:0]) / 1024;
    line = (n * bin) & 1023;
    cosine = $signed(cordic_grid[line][31:16]);
    sine = $signed(cordic_grid[line][15:0]);
    amplitude = entry[27:20];
    return {16'((cosine * amplitude) >>> 8), 16'((sine * amplitude) >>> 8)};
endfunction

// Loopback channel
function automatic longint saturate16(input longint value);
    if (value > 32767) begin
        return 32767;
    end
    if (value < -32768) begin
        return -32768;
    end
    return value;
endfunction

function automatic logic [31:0] loopback(input logic [31:0] sample, input logic [1:0] lo_phase, input logic [111:0] word);
    longint x_re, x_im, y_re, y_im, z_re, z_im, w_re, w_im;
    longint btx_re, btx_im, brx_re, brx_im, gain;

    btx_re = $signed(word[111:96]);
    btx_im = $signed(word[95:80]);
    brx_re = $signed(word[79:64]);
    brx_im = $signed(word[63:48]);
    gain = (lo_phase == 2'd0) ? $signed(word[47:32]) : (lo_phase == 2'd1) ? $signed(word[31:16]) : $signed(word[15:0]);
    x_re = $signed(sample[31:16]);
    x_im = $signed(sample[15:0]);

    y_re = x_re + ((btx_re * x_re + btx_im * x_im) >>> 15);
    y_im = x_im + ((btx_im * x_re - btx_re * x_im) >>> 15);
    case (lo_phase)
        2'd0: begin
            z_re = y_re;
            z_im = y_im;
        end
        2'd1: begin
            z_re = -y_im;
            z_im = y_re;
        end
        default: begin
            z_re = ((y_re - y_im) * 23170) >>> 15;
            z_im = ((y_re + y_im) * 23170) >>> 15;
        end
    endcase
    w_re = z_re + ((brx_re * z_re + brx_im * z_im) >>> 15);
    w_im = z_im + ((brx_im * z_re - brx_re * z_im) >>> 15);
    return {16'(saturate16((w_re * gain) >>> 15)), 16'(saturate16((w_im * gain) >>> 15))};
endfunction

`include "clock_phases.svh"

// A rate change restarts the run at tone 0.
int switches_to_b = 0;
int switches_to_a = 0;
realtime switch_time = 0;
int pass_tones = 0;
int tones_at_switch = 0;
logic tone_on = 1'b0;

task automatic clock_rate_changed(input int rate);
    if (rate == 1) begin
        switches_to_b++;
    end else begin
        switches_to_a++;
    end
    switch_time = $realtime;
    tones_at_switch = pass_tones;
    pass_tones = 0;
    if (tone_on || rf_lb_en !== 1'b0) begin
        fault("clk_dp changed its rate while a tone or the loopback was on");
    end
endtask

// Ports at each clk_dp edge, which still show what the previous edge left on them
int strobe_edge = -1;
logic strobe_level = 1'b0;
int tone_index = -1;
int tone_samples = 0;
int tone_start_edge = -1;
int tone_end_edge = -1;
int tone_settle = 0;
int lo_turn_edge = -1;
int checked_samples = 0;
logic checking = 1'b0;
logic [31:0] pipe_data [0:LOOPBACK_DELAY-2];
logic        pipe_valid [0:LOOPBACK_DELAY-2];

always @(posedge `CLK_DP) begin
    int edge_now;
    int latency;
    logic [31:0] expected;
    logic [31:0] sent;
    logic [31:0] drive_data;
    logic        drive_valid;

    edge_now = dp_edges;

    if (checking) begin
        if ($isunknown({tone_valid, tone_data, rf_lb_en, rf_lo_phase, rf_chain})) begin
            fault("a datapath output is unknown");
        end

        if (tdd_strobe === 1'b1 && !strobe_level) begin
            strobe_edge = edge_now;
        end
        strobe_level = (tdd_strobe === 1'b1);

        if (tone_valid === 1'b1 && !tone_on) begin
            tone_on = 1'b1;
            tone_start_edge = edge_now - 1;
            tone_index = pass_tones;
            pass_tones++;
            tone_samples = 0;
            lo_turn_edge = -1;
            tone_settle = (rate_seen == 1) ? params[3] : params[2];
            latency = tone_start_edge - strobe_edge;
            if (latency != L_TONE) begin
                fault($sformatf("tone %0d began %0d edges after the strobe, L_TONE is %0d", tone_index, latency, L_TONE));
            end
            if (tone_index >= TONES) begin
                fault($sformatf("tone %0d of a run of %0d tones", tone_index, TONES));
            end
            if (rf_chain !== 2'(case_chain) || rf_lo_phase !== 2'd0 || rf_lb_en !== 1'b1) begin
                fault($sformatf("tone %0d began with rf_chain %0d, rf_lo_phase %0d, rf_lb_en %b", tone_index,
                                rf_chain, rf_lo_phase, rf_lb_en));
            end
        end else if (tone_valid !== 1'b1 && tone_on) begin
            tone_on = 1'b0;
            tone_end_edge = edge_now - 1;
            if (tone_samples < 2 * (tone_settle + SLOT_SAMPLES) || lo_turn_edge < 0) begin
                fault($sformatf("tone %0d stopped after %0d samples, before both captures were complete",
                                tone_index, tone_samples));
            end
        end

        sent = 32'h0;
        if (tone_on) begin
            expected = tone_sample(tones[tone_index % 64], tone_samples);
            if (tone_data !== expected) begin
                fault($sformatf("tone %0d sample %0d: tone_data %08h, the model gives %08h", tone_index, tone_samples,
                                tone_data, expected));
            end
            checked_samples++;
            if (rf_lo_phase === 2'd1 && lo_turn_edge < 0) begin
                lo_turn_edge = edge_now;
            end else if (rf_lo_phase !== (lo_turn_edge < 0 ? 2'd0 : 2'd1)) begin
                fault($sformatf("tone %0d: rf_lo_phase %0d at sample %0d", tone_index, rf_lo_phase, tone_samples));
            end
            sent = loopback(tone_data, rf_lo_phase, channel[64 * case_chain + tone_index % 64]);
            tone_samples++;
        end else if (tone_data !== 32'h0) begin
            fault($sformatf("tone_data %08h while tone_valid is 0", tone_data));
        end
    end

    // Loopback output
    drive_data = pipe_valid[LOOPBACK_DELAY-2] ? pipe_data[LOOPBACK_DELAY-2] : $urandom;
    drive_valid = pipe_valid[LOOPBACK_DELAY-2];
    for (int stage = LOOPBACK_DELAY - 2; stage > 0; stage--) begin
        pipe_data[stage] = pipe_data[stage - 1];
        pipe_valid[stage] = pipe_valid[stage - 1];
    end
    pipe_data[0] = sent;
    pipe_valid[0] = checking && tone_on;
    lb_data <= #(DRIVE_DELAY) drive_data;
    lb_valid <= #(DRIVE_DELAY) drive_valid;
end

initial begin
    for (int stage = 0; stage < LOOPBACK_DELAY - 1; stage++) begin
        pipe_data[stage] = 32'h0;
        pipe_valid[stage] = 1'b0;
    end
end

// Strobes after each tone, repeated while none starts one
logic strobes_on = 1'b0;
logic strobe_hold = 1'b0;
event strobe_sent;

initial begin
    int quiet;

    forever begin
        wait (strobes_on && !strobe_hold && pass_tones < TONES);
        quiet = 0;
        while (quiet < STROBE_IDLE) begin
            @(posedge `CLK_DP);
            quiet = (strobes_on && !strobe_hold && pass_tones < TONES && !tone_on) ? quiet + 1 : 0;
        end
        -> strobe_sent;
        strobe_pulse();
        for (int wait_edges = 0; wait_edges < STROBE_RETRY && !tone_on; wait_edges++) begin
            @(posedge `CLK_DP);
        end
        wait (!tone_on);
    end
end

// Watchdog
initial begin
    real limit_ns;

    if (!$value$plusargs("limit_ns=%f", limit_ns)) begin
        limit_ns = 3.0e6;
    end
    #(limit_ns);
    fault($sformatf("still running after %0.0f ns", limit_ns));
    verdict("mode_switch", $sformatf("%0.1f", 1000.0 * narrowest_phase()), $sformatf("%0.0f", 1000.0 * LIMIT_NS), 1'b0);
end

// Requests
int landed [0:3] = '{0, 0, 0, 0};

function automatic string landing(output int kind);
    int since_strobe;
    int since_turn;
    int settle;

    since_strobe = dp_edges - strobe_edge;
    settle = (rate_seen == 1) ? params[3] : params[2];
    if (tone_on && lo_turn_edge < 0) begin
        kind = (since_strobe >= settle && since_strobe < settle + SLOT_SAMPLES) ? LANDED_CAPTURE : LANDED_TONE;
        return $sformatf("%s of tone %0d, %0d edges after its strobe",
                         kind == LANDED_CAPTURE ? "in slot 0" : "in tone", tone_index, since_strobe);
    end
    if (tone_on) begin
        // Slot 1 starts SETTLE edges after slot 0's last sample, and the LO reaches the pins 5 edges after it
        since_turn = dp_edges - lo_turn_edge;
        kind = (since_turn >= settle - 5 && since_turn < settle - 5 + SLOT_SAMPLES) ? LANDED_CAPTURE : LANDED_TONE;
        return $sformatf("%s of tone %0d, %0d edges after its strobe",
                         kind == LANDED_CAPTURE ? "in slot 1" : "in tone", tone_index, since_strobe);
    end
    if (strobe_edge > tone_start_edge && since_strobe <= L_TONE) begin
        kind = LANDED_WINDOW;
        return $sformatf("between the strobe and tone %0d, %0d edges after the strobe", pass_tones, since_strobe);
    end
    kind = LANDED_BETWEEN;
    if (pass_tones == 0) begin
        return "before the first tone of the run";
    end
    return $sformatf("between tones, %0d edges after tone %0d ended", dp_edges - tone_end_edge, tone_index);
endfunction

task automatic request_rate(input int rate);
    ahb_write(CTRL, rate ? CTRL_RATE_B : 32'h0);
endtask

// Background table reads
task automatic table_read();
    logic [31:0] data;
    int entry;

    entry = $urandom_range(0, TONES - 1);
    ahb_read(TONE_BASE + 12'(4 * entry), data);
    if (data !== {4'h0, tones[entry]}) begin
        fault($sformatf("tone entry %0d read %08h, written %07h", entry, data, tones[entry]));
    end
endtask

task automatic coef_read(input logic [4:0] address, output logic valid, output logic [91:0] words);
    @(posedge hclk);
    #(DRIVE_DELAY);
    coef_rd_en = 1'b1;
    coef_rd_addr = address;
    @(posedge hclk);
    #(DRIVE_DELAY);
    coef_rd_en = 1'b0;
    repeat (2) @(posedge hclk);
    #(DRIVE_DELAY);
    valid = coef_rd_valid;
    words = {coef_rd_tx, coef_rd_rx};
endtask

// End of a run against the model
task automatic compare_run(input int rate, output int mismatches);
    logic [31:0] data;
    logic [31:0] expected;
    logic valid;
    logic [91:0] words;
    int errors_before;

    errors_before = errors;
    ahb_read(STATUS, data);
    expected = 32'h0000_0012 | (32'(rate) << 6);
    if (data !== expected) begin
        fault($sformatf("STATUS %08h at the end of the run, expected %08h", data, expected));
    end
    ahb_read(COEF_VALID, data);
    if (data !== 32'(1 << case_chain) || coef_ready !== 4'(1 << case_chain)) begin
        fault($sformatf("COEF_VALID %08h and coef_ready %b at the end of the run on chain %0d", data, coef_ready,
                        case_chain));
    end
    for (int entry = 0; entry < TONES; entry++) begin
        for (int word = 0; word < 8; word++) begin
            ahb_read(RESULT_BASE + 12'(32 * entry + 4 * word), data);
            expected = results[entry][32 * word +: 32];
            if (data !== expected) begin
                fault($sformatf("results entry %0d word %0d: %08h, the model gives %08h", entry, word, data, expected));
            end
        end
    end
    for (int tap = 0; tap < 8; tap++) begin
        coef_read(5'(8 * case_chain + tap), valid, words);
        if (valid !== 1'b1 || words !== coef[8 * case_chain + tap]) begin
            fault($sformatf("chain %0d tap %0d: valid %b, %023h, the model gives %023h", case_chain, tap, valid, words,
                            coef[8 * case_chain + tap]));
        end
    end
    mismatches = errors - errors_before;
endtask

initial begin
    int rounds;
    int rate;
    int target;
    int point;
    int tone;
    int kind;
    int mismatches;
    int switches_before;
    int compared;
    int withdrawn;
    int tones_at_request;
    logic hold_strobes;
    logic [31:0] status;
    logic [31:0] data;
    realtime deadline;
    realtime requested;
    string where;

    if (!$value$plusargs("rounds=%d", rounds)) begin
        rounds = 12;
    end
    hold_strobes = $test$plusargs("hold_strobes");
    $readmemh("tests/cases/cordic_grid.hex", cordic_grid);

    clk_b_drift = 1'b1;
    reset_both();
    for (int poll = 0; poll < 100; poll++) begin
        ahb_read(STATUS, status);
        if (status[5] === 1'b0) begin
            break;
        end
    end
    if (status[5] !== 1'b0) begin
        fault("STATUS.DP_RESET stays set after the resets");
    end
    checking = 1'b1;

    rate = 0;
    compared = 0;
    withdrawn = 0;
    for (int round = 0; round < rounds; round++) begin
        target = 1 - rate;
        point = round % POINT_KINDS;
        tone = $urandom_range((point == POINT_STROBE || round % 4 == 3) ? 1 : 0, 3);

        // Configuration and START
        load_case(round);
        for (int entry = 0; entry < TONES; entry++) begin
            ahb_write(TONE_BASE + 12'(4 * entry), {4'h0, tones[entry]});
        end
        ahb_write(TONE_COUNT, params[0]);
        ahb_write(CHAIN_MASK, 32'(1 << case_chain));
        ahb_write(SETTLE_A, params[2]);
        ahb_write(SETTLE_B, params[3]);
        ahb_write(GUARD_A, params[4]);
        ahb_write(GUARD_B, params[5]);
        ahb_write(COND_THRESH, params[6]);
        ahb_write(PIVOT_FLOOR, params[7]);
        ahb_write(STATUS, STATUS_W1C);
        switches_before = switches_to_a + switches_to_b;
        pass_tones = 0;
        ahb_write(CTRL, CTRL_START | (rate ? CTRL_RATE_B : 32'h0));
        strobes_on = 1'b1;

        // A withdrawn request, which must change nothing
        if (round % 4 == 3 && point != POINT_RUN_START) begin
            wait (pass_tones == tone && tone_on && lo_turn_edge >= 0);
            repeat ($urandom_range(params[2], 600)) @(posedge `CLK_DP);
            request_rate(target);
            repeat (WITHDRAW_EDGES) @(posedge `CLK_DP);
            request_rate(rate);
            withdrawn++;
            $display("MEASURE withdrawn %0d in round %0d at %0.3f ns", withdrawn, round, $realtime);
        end

        // Request point
        case (point)
            POINT_STROBE: begin
                wait (pass_tones == tone && !tone_on);
                @(strobe_sent);
            end
            POINT_SLOT0: begin
                wait (pass_tones == tone + 1);
                repeat ($urandom_range(params[2], params[2] + 1000)) @(posedge `CLK_DP);
            end
            POINT_SLOT1: begin
                wait (pass_tones == tone + 1 && lo_turn_edge >= 0);
                repeat ($urandom_range(params[2], params[2] + 900)) @(posedge `CLK_DP);
            end
            // The next tone is armed by then, and the strobe after it starts that tone at the old rate.
            // With +hold_strobes no strobe follows, to show how long the request then waits.
            POINT_BETWEEN: begin
                wait (pass_tones == tone + 1);
                strobe_hold = hold_strobes;
                wait (!tone_on);
                repeat ($urandom_range(0, hold_strobes ? HELD_WAIT_EDGES : BETWEEN_EDGES)) @(posedge `CLK_DP);
            end
            default: begin
            end
        endcase
        if (switches_to_a + switches_to_b != switches_before) begin
            fault($sformatf("round %0d: clk_dp changed its rate before the request", round));
        end
        tones_at_request = pass_tones;
        request_rate(target);
        requested = $realtime;
        where = landing(kind);
        landed[kind]++;

        // Switch, with traffic across the pause
        deadline = $realtime + APPLY_LIMIT_NS;
        do begin
            table_read();
            ahb_read(STATUS, status);
        end while ((status[6] !== target[0] || switches_to_a + switches_to_b == switches_before) && $realtime < deadline);
        if (status[6] !== target[0] || switches_to_a + switches_to_b != switches_before + 1) begin
            fault($sformatf("round %0d: rate %0d not applied once within %0.0f ns of the request", round, target,
                            APPLY_LIMIT_NS));
        end
        ahb_read(COEF_VALID, data);
        if (data !== 32'h0) begin
            fault($sformatf("COEF_VALID %08h after the rate switch", data));
        end
        strobe_hold = 1'b0;

        // While a change is pending no tone is armed, so at most the tone armed before it runs
        if (tones_at_switch - tones_at_request > (kind == LANDED_CAPTURE ? 0 : 1)) begin
            fault($sformatf("round %0d: %0d tones began between the request and the switch", round,
                            tones_at_switch - tones_at_request));
        end

        // Restarted run
        deadline = $realtime + RUN_LIMIT_NS;
        do begin
            repeat (64) @(posedge hclk);
            table_read();
            ahb_read(STATUS, status);
        end while (status[1] !== 1'b1 && $realtime < deadline);
        strobes_on = 1'b0;
        if (status[1] !== 1'b1) begin
            fault($sformatf("round %0d: no DONE within %0.0f ns of the switch", round, RUN_LIMIT_NS));
            break;
        end
        if (pass_tones != TONES) begin
            fault($sformatf("round %0d: %0d tones after the switch, the run has %0d", round, pass_tones, TONES));
        end
        compare_run(target, mismatches);
        if (mismatches == 0) begin
            compared++;
        end
        $display("MEASURE round %0d %s to %s, case %s chain %0d, requested %s at %0.3f ns, applied at %0.3f ns after %0d more tones, %s",
                 round, rate ? "B" : "A", target ? "B" : "A", case_name, case_chain, where, requested, switch_time,
                 tones_at_switch - tones_at_request, mismatches == 0 ? "entries and taps equal the model" : "MISMATCH");
        ahb_write(STATUS, STATUS_W1C);
        rate = target;
    end

    $display("MEASURE switches_a_to_b %0d", switches_to_b);
    $display("MEASURE switches_b_to_a %0d", switches_to_a);
    $display("MEASURE requests_in_strobe_window %0d", landed[LANDED_WINDOW]);
    $display("MEASURE requests_in_capture %0d", landed[LANDED_CAPTURE]);
    $display("MEASURE requests_in_tone_outside_capture %0d", landed[LANDED_TONE]);
    $display("MEASURE requests_between_tones %0d", landed[LANDED_BETWEEN]);
    $display("MEASURE withdrawn_requests %0d", withdrawn);
    $display("MEASURE runs_equal_to_model %0d of %0d", compared, rounds);
    $display("MEASURE tone_samples_checked %0d", checked_samples);
    report_phases();
    $display("MEASURE longest_low_ns %0.3f", longest_low);
    if (switches_to_b < rounds / 2 || switches_to_a < rounds / 2) begin
        fault($sformatf("%0d switches to B and %0d to A, %0d each are needed", switches_to_b, switches_to_a, rounds / 2));
    end
    if (rounds >= POINT_KINDS && (landed[LANDED_CAPTURE] == 0 || landed[LANDED_BETWEEN] == 0 || landed[LANDED_WINDOW] == 0)) begin
        fault("a kind of request point was never reached");
    end
    verdict("mode_switch", $sformatf("%0.1f", 1000.0 * narrowest_phase()),
            $sformatf("%0.0f", 1000.0 * LIMIT_NS), narrowest_phase() >= LIMIT_NS);
end

endmodule
