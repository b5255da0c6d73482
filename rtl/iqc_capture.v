// Capture unit. Loopback samples are counted from the tone's strobe, and after the
// settle time a slot takes 1,024 valid samples, packed two to a word, into its bank pair
// through a pack stage and a write register in each of the three bank channels
// (L_CAP = 3). Completed slots queue for the correlator, which reads them back through
// the channel read registers two cycles after its request.
module iqc_capture (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // loopback pins
    input  wire [31:0] lb_data,
    input  wire        lb_valid,

    // sequencer
    input  wire        tone_start,
    input  wire [19:0] tone_freq,
    input  wire        run_abort,
    input  wire        capture_go,
    input  wire        capture_set,
    input  wire [1:0]  capture_slot,
    input  wire [15:0] capture_settle,
    output reg         capture_busy,
    output reg         capture_done,
    output reg         capture_done_set,
    output reg  [1:0]  capture_done_slot,

    // correlator slot requests
    output wire        corr_req_valid,
    input  wire        corr_req_ready,
    output wire        corr_req_set,
    output wire [1:0]  corr_req_slot,
    output wire [9:0]  corr_req_v_start,
    output wire [19:0] corr_req_freq,

    // correlator read port
    input  wire        rd_valid,
    input  wire        rd_set,
    input  wire [1:0]  rd_slot,
    input  wire [8:0]  rd_word,
    output wire [63:0] rd_data,
    output reg         rd_data_valid
);

reg  [31:0] lb_data_q;
reg         lb_valid_q;
reg  [9:0]  sample_count;

reg         slot_active;
reg  [15:0] settle_left;
reg  [9:0]  take_count;
reg         slot_set;
reg  [1:0]  slot_id;
reg  [19:0] slot_freq;
reg  [9:0]  slot_v_start;

wire        go_accept;
wire        take;
wire [9:0]  take_index;
wire        take_set;
wire [1:0]  take_slot;
wire        take_last;
wire [3:0]  take_bank;

reg  [31:0] even_sample;
reg  [63:0] pack_word;
reg  [7:0]  pack_address;
reg  [3:0]  pack_bank;
reg         pack_valid;
reg         pack_last;
reg         write_last;

reg  [63:0] channel_wdata [0:2];
reg  [7:0]  channel_waddr [0:2];
reg  [3:0]  channel_wsel [0:2];
wire [11:0] write_select;

wire [3:0]  read_bank;
wire [11:0] read_select;
wire [11:0] bank_enable;
wire [63:0] bank_rdata [0:11];
wire [5:0]  pair_clk;
reg  [11:0] read_done;
reg         read_pending;
reg  [63:0] channel_rdata [0:2];
reg  [2:0]  channel_rsel;

reg  [32:0] queue_entry [0:2];
reg  [1:0]  queue_count;
wire [32:0] queue_in;
wire        queue_push;
wire        queue_pop;
wire [1:0]  queue_fill;

// pin flops
always @(posedge clk) begin
    lb_data_q <= lb_data;
end

always @(posedge clk) begin
    if (!rst_n) begin
        lb_valid_q <= 1'b0;
    end else begin
        lb_valid_q <= lb_valid;
    end
end

// valid samples since the strobe
always @(posedge clk) begin
    if (!rst_n || tone_start) begin
        sample_count <= 10'd0;
    end else if (lb_valid_q) begin
        sample_count <= sample_count + 10'd1;
    end
end

// slot control
// With a settle of 0 the sample already in the pin flops at the go edge is eligible,
// so the go cycle itself can take the slot's first sample.
assign go_accept = capture_go & ~capture_busy;
assign take = lb_valid_q & ((go_accept & (capture_settle == 16'd0)) | (slot_active & (settle_left == 16'd0)));
assign take_index = go_accept ? 10'd0 : take_count;
assign take_set = go_accept ? capture_set : slot_set;
assign take_slot = go_accept ? capture_slot : slot_id;
assign take_last = (take_index == 10'd1023);
assign take_bank = (take_set ? 4'd6 : 4'd0) + {1'b0, take_slot, take_index[9]};

always @(posedge clk) begin
    if (!rst_n || run_abort) begin
        slot_active <= 1'b0;
    end else if (go_accept) begin
        slot_active <= 1'b1;
    end else if (take && take_last) begin
        slot_active <= 1'b0;
    end
end

always @(posedge clk) begin
    if (!rst_n || run_abort) begin
        capture_busy <= 1'b0;
    end else if (go_accept) begin
        capture_busy <= 1'b1;
    end else if (write_last) begin
        capture_busy <= 1'b0;
    end
end

always @(posedge clk) begin
    if (go_accept) begin
        settle_left <= (capture_settle == 16'd0) ? 16'd0 : capture_settle - 16'd1;
    end else if (settle_left != 16'd0) begin
        settle_left <= settle_left - 16'd1;
    end
end

always @(posedge clk) begin
    if (take) begin
        take_count <= take_index + 10'd1;
    end else if (go_accept) begin
        take_count <= 10'd0;
    end
end

always @(posedge clk) begin
    if (go_accept) begin
        slot_set <= capture_set;
        slot_id <= capture_slot;
        slot_freq <= tone_freq;
    end
end

always @(posedge clk) begin
    if (take && (take_index == 10'd0)) begin
        slot_v_start <= sample_count;
    end
end

// pack stage
always @(posedge clk) begin
    if (take && !take_index[0]) begin
        even_sample <= lb_data_q;
    end
end

always @(posedge clk) begin
    if (take && take_index[0]) begin
        pack_word <= {even_sample, lb_data_q};
        pack_address <= take_index[8:1];
        pack_bank <= take_bank;
    end
end

always @(posedge clk) begin
    if (!rst_n || run_abort) begin
        pack_valid <= 1'b0;
        pack_last <= 1'b0;
    end else begin
        pack_valid <= take & take_index[0];
        pack_last <= take & take_last;
    end
end

// channel write registers
genvar channel;
generate
    for (channel = 0; channel < 3; channel = channel + 1) begin : write_channel
        wire hit;

        assign hit = pack_valid & (pack_bank[3:2] == channel);

        always @(posedge clk) begin
            if (hit) begin
                channel_wdata[channel] <= pack_word;
                channel_waddr[channel] <= pack_address;
            end
        end

        always @(posedge clk) begin
            if (!rst_n || run_abort) begin
                channel_wsel[channel] <= 4'd0;
            end else if (hit) begin
                channel_wsel[channel] <= 4'd1 << pack_bank[1:0];
            end else begin
                channel_wsel[channel] <= 4'd0;
            end
        end

        assign write_select[4*channel+3:4*channel] = channel_wsel[channel];
    end
endgenerate

always @(posedge clk) begin
    if (!rst_n || run_abort) begin
        write_last <= 1'b0;
    end else begin
        write_last <= pack_valid & pack_last;
    end
end

// slot done
always @(posedge clk) begin
    if (!rst_n || run_abort) begin
        capture_done <= 1'b0;
    end else begin
        capture_done <= write_last;
    end
end

always @(posedge clk) begin
    if (write_last) begin
        capture_done_set <= slot_set;
        capture_done_slot <= slot_id;
    end
end

// read decode
assign read_bank = (rd_set ? 4'd6 : 4'd0) + {1'b0, rd_slot, rd_word[8]};
assign read_select = rd_valid ? (12'd1 << read_bank) : 12'd0;
assign bank_enable = write_select | read_select;

// banks and bank-pair clock gates
genvar pair;
generate
    for (pair = 0; pair < 6; pair = pair + 1) begin : bank_pair
        iqc_clock_gate u_gate (
            .clk         (clk),
            .enable      (bank_enable[2*pair] | bank_enable[2*pair+1]),
            .test_enable (scan_en),
            .gated_clk   (pair_clk[pair])
        );
    end
endgenerate

genvar bank;
generate
    for (bank = 0; bank < 12; bank = bank + 1) begin : bank_macro
        wire [7:0] address;

        assign address = write_select[bank] ? channel_waddr[bank/4] : rd_word[7:0];

        iqc_sram_capture u_sram (
            .clk          (pair_clk[bank/2]),
            .chip_enable  (bank_enable[bank]),
            .write_enable (write_select[bank]),
            .address      (address),
            .write_data   (channel_wdata[bank/4]),
            .read_data    (bank_rdata[bank])
        );
    end
endgenerate

// read channel
always @(posedge clk) begin
    if (!rst_n) begin
        read_done <= 12'd0;
        read_pending <= 1'b0;
        rd_data_valid <= 1'b0;
    end else begin
        read_done <= read_select & ~write_select;
        read_pending <= rd_valid;
        rd_data_valid <= read_pending;
    end
end

generate
    for (channel = 0; channel < 3; channel = channel + 1) begin : read_channel
        wire [3:0]  sel;
        wire [63:0] word;

        assign sel = read_done[4*channel+3:4*channel];
        assign word = ({64{sel[0]}} & bank_rdata[4*channel])
                    | ({64{sel[1]}} & bank_rdata[4*channel+1])
                    | ({64{sel[2]}} & bank_rdata[4*channel+2])
                    | ({64{sel[3]}} & bank_rdata[4*channel+3]);

        always @(posedge clk) begin
            if (sel != 4'd0) begin
                channel_rdata[channel] <= word;
            end
        end

        always @(posedge clk) begin
            if (!rst_n) begin
                channel_rsel[channel] <= 1'b0;
            end else begin
                channel_rsel[channel] <= (sel != 4'd0);
            end
        end
    end
endgenerate

assign rd_data = ({64{channel_rsel[0]}} & channel_rdata[0])
               | ({64{channel_rsel[1]}} & channel_rdata[1])
               | ({64{channel_rsel[2]}} & channel_rdata[2]);

// descriptor queue
assign queue_in = {slot_set, slot_id, slot_v_start, slot_freq};
assign queue_pop = corr_req_valid & corr_req_ready;
assign queue_push = write_last & ((queue_count != 2'd3) | queue_pop);
assign queue_fill = queue_pop ? queue_count - 2'd1 : queue_count;

always @(posedge clk) begin
    if (!rst_n || run_abort) begin
        queue_count <= 2'd0;
    end else if (queue_push && !queue_pop) begin
        queue_count <= queue_count + 2'd1;
    end else if (queue_pop && !queue_push) begin
        queue_count <= queue_count - 2'd1;
    end
end

always @(posedge clk) begin
    if (queue_pop) begin
        queue_entry[0] <= queue_entry[1];
        queue_entry[1] <= queue_entry[2];
    end
    if (queue_push && (queue_fill == 2'd0)) begin
        queue_entry[0] <= queue_in;
    end
    if (queue_push && (queue_fill == 2'd1)) begin
        queue_entry[1] <= queue_in;
    end
    if (queue_push && (queue_fill == 2'd2)) begin
        queue_entry[2] <= queue_in;
    end
end

assign corr_req_valid = (queue_count != 2'd0);
assign corr_req_set = queue_entry[0][32];
assign corr_req_slot = queue_entry[0][31:30];
assign corr_req_v_start = queue_entry[0][29:20];
assign corr_req_freq = queue_entry[0][19:0];

endmodule
