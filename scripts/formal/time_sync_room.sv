module time_sync_room (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         host_rst_n,
    input  wire         word_take,
    input  wire         word_marked,
    input  wire         mark_late,
    input  wire         flush,
    input  wire [4:0]   data_count,
    input  wire [31:0]  data_word,
    input  wire         matched,
    input  wire [31:0]  report_word0,
    input  wire [31:0]  report_word1,
    input  wire [31:0]  report_word2,
    input  wire [31:0]  report_word3,
    input  wire         raise,
    input  wire [7:0]   event_code,
    input  wire [31:0]  event_word,
    input  wire [31:0]  time_word0,
    input  wire [31:0]  time_word1,
    input  wire         reply_raise,
    input  wire [7:0]   reply_addr,
    input  wire [31:0]  reply_word,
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

    // one reset of both halves, then none
    always @(*) begin
        assume (rst_n == started);
        assume (host_rst_n == started);
    end

    wire writer_open = u_buffer.writer_open;

    // The check starts with the writer open. Marks and requests before that
    // are not covered.
    always @(*) begin
        if (!writer_open) begin
            assume (!word_take && !flush && !matched && !raise && !reply_raise && !dump_start);
        end
    end

    // sample words and marks
    // A mark is the registered take of a marked word, as sync_valid in the
    // gearbox. The pin's edges are at least four words apart, and the
    // synchronizer can place each mark one word behind its edge
    // (mark_late), so marks k apart are at least 4k-1 words apart.
    reg        time_mark;
    reg  [2:0] words_after;
    reg        last_late;
    reg        marked_any;
    reg  [3:0] take_history;

    wire mark_taken = word_take & word_marked;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            time_mark <= 1'b0;
            words_after <= 3'd0;
            last_late <= 1'b0;
            marked_any <= 1'b0;
            take_history <= 4'd0;
        end else begin
            time_mark <= mark_taken;
            take_history <= {take_history[2:0], word_take};
            if (mark_taken) begin
                words_after <= 3'd0;
                last_late <= mark_late;
                marked_any <= 1'b1;
            end else if (word_take && words_after != 3'd7) begin
                words_after <= words_after + 3'd1;
            end
        end
    end

    always @(*) begin
        if (mark_taken && marked_any) begin
            assume ({1'b0, words_after} + 4'd1 >= 4'd4 + {3'd0, mark_late} - {3'd0, last_late});
        end
    end

    // The gearbox takes at most four sample words in any five cycles. Gap
    // words can come one a cycle, so the burst task leaves this out.
`ifdef VALID_WORDS
    always @(*) begin
        if (&take_history) begin
            assume (!word_take);
        end
    end
`endif

    // mirrors time_req of reception control
    reg time_req;
    wire time_ack;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            time_req <= 1'b0;
        end else begin
`ifdef OLD_REQUEST
            time_req <= time_mark | (time_req & ~time_ack);
`else
            time_req <= (time_mark | time_req) & ~time_ack;
`endif
        end
    end

    // One data packet, held until taken. The next one is at least 16 data
    // symbols later, far beyond the depth.
    reg  data_req;
    reg  flushed;
    wire data_ack;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            data_req <= 1'b0;
            flushed <= 1'b0;
        end else begin
            if (flush) begin
                data_req <= 1'b1;
                flushed <= 1'b1;
            end else if (data_ack) begin
                data_req <= 1'b0;
            end
        end
    end

    always @(*) begin
        if (flushed) begin
            assume (!flush);
        end
    end

    // One report, five cycles after its match as in reception control.
    // Events are held from the match up to the report request.
    reg  [4:0] report_phase;
    reg        matched_once;
    wire       report_req = report_phase[4];
    wire       event_hold = |report_phase;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            report_phase <= 5'd0;
            matched_once <= 1'b0;
        end else begin
            report_phase <= {report_phase[3:0], matched};
            if (matched) begin
                matched_once <= 1'b1;
            end
        end
    end

    always @(*) begin
        if (matched_once) begin
            assume (!matched);
        end
    end

    // At most two events, held until taken. Two can come one cycle apart,
    // and the next one a fill of 121 groups later.
    reg        event_req;
    reg  [1:0] events;
    wire       event_ack;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_req <= 1'b0;
            events <= 2'd0;
        end else begin
            if (raise) begin
                event_req <= 1'b1;
                events <= events + 2'd1;
            end else if (event_ack) begin
                event_req <= 1'b0;
            end
        end
    end

    always @(*) begin
        if (events == 2'd2) begin
            assume (!raise);
        end
    end

    // one register reply, held until taken
    reg  reply_req;
    reg  replied;
    wire reply_ack;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reply_req <= 1'b0;
            replied <= 1'b0;
        end else begin
            if (reply_raise) begin
                reply_req <= 1'b1;
                replied <= 1'b1;
            end else if (reply_ack) begin
                reply_req <= 1'b0;
            end
        end
    end

    always @(*) begin
        if (replied) begin
            assume (!reply_raise);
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
    wire         data_lost;
    wire         report_ack;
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

    // the host reads freely on the core clock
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
        .word_ready(1'b1),
        .tx_busy(tx_busy),
        .tx_clear(tx_clear),
        .irq(irq)
    );

    // Room cannot run out within the depth. A segment holds at most 125
    // words at its header and no second header comes while it streams, and
    // every other packet adds one word a cycle, far below the 387 words that
    // a segment's start allows.
    always @(posedge clk) begin
        if (started) begin
            assert (u_buffer.used <= 10'd387);
            assert (!u_buffer.time_lost);
            assert (!u_buffer.time_drop);
            assert (!(report_ack && !u_buffer.report_free));
            assert (!u_buffer.event_drop);
            assert (!data_lost);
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
