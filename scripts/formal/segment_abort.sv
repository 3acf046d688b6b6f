module segment_abort (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         host_rst_n,
    input  wire         data_req,
    input  wire [4:0]   data_count,
    input  wire [31:0]  data_word,
    input  wire         report_req,
    input  wire [31:0]  report_word0,
    input  wire [31:0]  report_word1,
    input  wire [31:0]  report_word2,
    input  wire [31:0]  report_word3,
    input  wire         event_req,
    input  wire         event_hold,
    input  wire [7:0]   event_code,
    input  wire [31:0]  event_word,
    input  wire         time_req,
    input  wire         time_mark,
    input  wire [31:0]  time_word0,
    input  wire [31:0]  time_word1,
    input  wire         reply_req,
    input  wire [7:0]   reply_addr,
    input  wire [31:0]  reply_word,
    input  wire         word_ready,
    input  wire         tx_busy,
    input  wire         dump_start,
    input  wire         dump_half,
    input  wire         dump_abort,
    input  wire         port_free,
    input  wire [127:0] rd_data
);

    reg started = 1'b0;

    always @(posedge clk) begin
        started <= 1'b1;
    end

    always @(*) begin
        if (!started) begin
            assume (!rst_n);
            assume (!host_rst_n);
        end
    end

    // The dump's read is granted in any cycle in which the accumulator's port
    // is free, and its data follow two cycles after the grant.
    wire         rd_req;
    wire [7:0]   rd_addr;
    wire         rd_grant = rd_req & port_free;
    reg          grant_d1;
    reg          rd_data_valid;
    wire         seg_req;
    wire [1:0]   seg_index;
    wire         seg_grant;
    wire         seg_valid;
    wire [31:0]  seg_word;
    wire         seg_abort;
    wire         seg_cancel;
    wire         seg_pause;
    wire         seg_drained;
    wire         busy;
    wire         data_ack;
    wire         data_lost;
    wire         report_ack;
    wire         event_ack;
    wire         time_ack;
    wire         reply_ack;
    wire         dropped;
    wire         word_valid;
    wire [31:0]  word_data;
    wire         tx_clear;
    wire         irq;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            grant_d1 <= 1'b0;
            rd_data_valid <= 1'b0;
        end else begin
            grant_d1 <= rd_grant;
            rd_data_valid <= grant_d1;
        end
    end

    cir_dump u_dump (
        .clk(clk),
        .rst_n(rst_n),
        .start(dump_start),
        .half(dump_half),
        .abort(dump_abort),
        .rd_req(rd_req),
        .rd_addr(rd_addr),
        .rd_grant(rd_grant),
        .rd_data_valid(rd_data_valid),
        .rd_data(rd_data),
        .seg_req(seg_req),
        .seg_index(seg_index),
        .seg_grant(seg_grant),
        .seg_valid(seg_valid),
        .seg_word(seg_word),
        .seg_abort(seg_abort),
        .seg_cancel(seg_cancel),
        .seg_pause(seg_pause),
        .seg_drained(seg_drained),
        .busy(busy)
    );

    out_buffer u_buffer (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(1'b0),
        .test_mode(1'b0),
        .data_req(data_req),
        .data_count(data_count),
        .data_word(data_word),
        .data_ack(data_ack),
        .data_lost(data_lost),
        .report_req(report_req),
        .report_word0(report_word0),
        .report_word1(report_word1),
        .report_word2(report_word2),
        .report_word3(report_word3),
        .report_ack(report_ack),
        .event_req(event_req),
        .event_hold(event_hold),
        .event_code(event_code),
        .event_word(event_word),
        .event_ack(event_ack),
        .time_req(time_req),
        .time_mark(time_mark),
        .time_word0(time_word0),
        .time_word1(time_word1),
        .time_ack(time_ack),
        .reply_req(reply_req),
        .reply_addr(reply_addr),
        .reply_word(reply_word),
        .reply_ack(reply_ack),
        .seg_req(seg_req),
        .seg_index(seg_index),
        .seg_grant(seg_grant),
        .seg_valid(seg_valid),
        .seg_word(seg_word),
        .seg_abort(seg_abort),
        .seg_cancel(seg_cancel),
        .seg_pause(seg_pause),
        .seg_drained(seg_drained),
        .dropped(dropped),
        .host_clk(clk),
        .host_rst_n(host_rst_n),
        .word_valid(word_valid),
        .word_data(word_data),
        .word_ready(word_ready),
        .tx_busy(tx_busy),
        .tx_clear(tx_clear),
        .irq(irq)
    );

    wire       dump_request = u_dump.state == 2'd1;
    wire       dump_stream = u_dump.state == 2'd2;
    wire       buffer_write = u_buffer.state == 2'd1;
    wire       buffer_stream = u_buffer.state == 2'd2;
    wire       header = buffer_write & (u_buffer.kind == 3'd5) & ~u_buffer.segment_open;
    wire       serving = u_buffer.segment_open & ~u_buffer.abandoned;
    wire [7:0] words_owed = {1'b0, u_dump.reads_left, 2'd0} + {5'd0, u_dump.pending, 2'd0} + {5'd0, u_dump.remaining};

    always @(posedge clk) begin
        if (started && rst_n) begin
            // the buffer waits only on a dump that serves it
            assert (!serving || dump_stream);
            assert (!header || (dump_request && seg_grant));

            // auxiliary, for the induction step
            assert (dump_stream == serving);
            assert (!dump_stream || (words_owed + {1'b0, u_buffer.stream_count} == 8'd124));
            assert (u_dump.remaining <= 3'd4);
            assert (dump_stream || (!u_dump.pending && u_dump.remaining == 3'd0));
            assert (!(grant_d1 && rd_data_valid));
            assert (!(dump_stream && u_dump.pending) || grant_d1 || rd_data_valid);
            assert (!(dump_stream && !u_dump.pending) || !(grant_d1 || rd_data_valid));
            assert (!(dump_stream && grant_d1) || u_dump.remaining <= 3'd2);
            assert (!(dump_stream && rd_data_valid) || u_dump.remaining <= 3'd1);
            assert (!grant_d1 || !dump_request);
            assert (!(rd_data_valid && dump_request) || !seg_grant);
            assert (seg_grant == header);
            assert (buffer_stream == (u_buffer.segment_open && !buffer_write));
            assert (u_buffer.state != 2'd3);
            assert (u_buffer.segment_open || !u_buffer.behind);
            assert (!u_buffer.abandoned || u_buffer.behind);
            assert (!(u_buffer.segment_open && buffer_write) || u_buffer.behind);
            assert (!(serving && buffer_write) || (seg_pause && !u_dump.pending && u_dump.remaining == 3'd0));
            assert (!u_buffer.segment_open || u_buffer.stream_count <= 7'd123);
        end
    end

endmodule

// the output memory's macro, its read data held at zero
module RM_IHPSG13_2P_256x32_c2_bm_bist (
    input  wire        A_CLK,
    input  wire        A_MEN,
    input  wire        A_WEN,
    input  wire        A_REN,
    input  wire [7:0]  A_ADDR,
    input  wire [31:0] A_DIN,
    input  wire        A_DLY,
    output wire [31:0] A_DOUT,
    input  wire [31:0] A_BM,
    input  wire        A_BIST_CLK,
    input  wire        A_BIST_EN,
    input  wire        A_BIST_MEN,
    input  wire        A_BIST_WEN,
    input  wire        A_BIST_REN,
    input  wire [7:0]  A_BIST_ADDR,
    input  wire [31:0] A_BIST_DIN,
    input  wire [31:0] A_BIST_BM,
    input  wire        B_CLK,
    input  wire        B_MEN,
    input  wire        B_WEN,
    input  wire        B_REN,
    input  wire [7:0]  B_ADDR,
    input  wire [31:0] B_DIN,
    input  wire        B_DLY,
    output wire [31:0] B_DOUT,
    input  wire [31:0] B_BM,
    input  wire        B_BIST_CLK,
    input  wire        B_BIST_EN,
    input  wire        B_BIST_MEN,
    input  wire        B_BIST_WEN,
    input  wire        B_BIST_REN,
    input  wire [7:0]  B_BIST_ADDR,
    input  wire [31:0] B_BIST_DIN,
    input  wire [31:0] B_BIST_BM
);

    assign A_DOUT = 32'h00000000;
    assign B_DOUT = 32'h00000000;

endmodule

// The slot stores load in every cycle. They feed only the packet words.
module clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire scan_en,
    output wire gated_clk
);

    assign gated_clk = clk;

endmodule
