module seg_pause_segment (
    input wire         clk,
    input wire         rst_n,
    input wire         host_rst_n,
    input wire         scan_en,
    input wire         test_mode,
    input wire         data_req,
    input wire [4:0]   data_count,
    input wire [31:0]  data_word,
    input wire         report_req,
    input wire [31:0]  report_word0,
    input wire [31:0]  report_word1,
    input wire [31:0]  report_word2,
    input wire [31:0]  report_word3,
    input wire         event_req,
    input wire         event_hold,
    input wire [7:0]   event_code,
    input wire [31:0]  event_word,
    input wire         time_req,
    input wire         time_mark,
    input wire [31:0]  time_word0,
    input wire [31:0]  time_word1,
    input wire         reply_req,
    input wire [7:0]   reply_addr,
    input wire [31:0]  reply_word,
    input wire         word_ready,
    input wire         tx_busy,
    input wire         dump_start,
    input wire         dump_half,
    input wire         dump_abort,
    input wire         port_free,
    input wire [127:0] rd_data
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

    // registers without a reset power up alike in both pairs
    always @(*) begin
        if (!started) begin
            assume (u_mutant_dump.hold == u_original_dump.hold);
            assume (u_mutant.report_store0 == u_original.report_store0);
            assume (u_mutant.report_store1_high == u_original.report_store1_high);
            assume (u_mutant.report_store1_low == u_original.report_store1_low);
            assume (u_mutant.report_store2 == u_original.report_store2);
            assume (u_mutant.report_store3 == u_original.report_store3);
            assume (u_mutant.event_code_store == u_original.event_code_store);
            assume (u_mutant.event_store == u_original.event_store);
            assume (u_mutant.time_low_0 == u_original.time_low_0);
            assume (u_mutant.time_high_0 == u_original.time_high_0);
            assume (u_mutant.time_low_1 == u_original.time_low_1);
            assume (u_mutant.time_high_1 == u_original.time_high_1);
        end
    end

    // The accumulator grants the dump's read in any cycle in which no other
    // reader asks, and its data follow two cycles after the grant.

    // original pair with its own read port
    wire         original_rd_req;
    wire [7:0]   original_rd_addr;
    wire         original_rd_grant = original_rd_req & port_free;
    reg          original_grant_d1;
    reg          original_rd_data_valid;
    wire         original_seg_req;
    wire [1:0]   original_seg_index;
    wire         original_seg_grant;
    wire         original_seg_valid;
    wire [31:0]  original_seg_word;
    wire         original_seg_abort;
    wire         original_seg_cancel;
    wire         original_seg_pause;
    wire         original_seg_drained;
    wire         original_busy;
    wire         original_data_ack;
    wire         original_data_lost;
    wire         original_report_ack;
    wire         original_event_ack;
    wire         original_time_ack;
    wire         original_reply_ack;
    wire         original_dropped;
    wire         original_word_valid;
    wire [31:0]  original_word_data;
    wire         original_tx_clear;
    wire         original_irq;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            original_grant_d1 <= 1'b0;
            original_rd_data_valid <= 1'b0;
        end else begin
            original_grant_d1 <= original_rd_grant;
            original_rd_data_valid <= original_grant_d1;
        end
    end

    cir_dump u_original_dump (
        .clk(clk),
        .rst_n(rst_n),
        .start(dump_start),
        .half(dump_half),
        .abort(dump_abort),
        .rd_req(original_rd_req),
        .rd_addr(original_rd_addr),
        .rd_grant(original_rd_grant),
        .rd_data_valid(original_rd_data_valid),
        .rd_data(rd_data),
        .seg_req(original_seg_req),
        .seg_index(original_seg_index),
        .seg_grant(original_seg_grant),
        .seg_valid(original_seg_valid),
        .seg_word(original_seg_word),
        .seg_abort(original_seg_abort),
        .seg_cancel(original_seg_cancel),
        .seg_pause(original_seg_pause),
        .seg_drained(original_seg_drained),
        .busy(original_busy)
    );

    out_buffer u_original (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .data_req(data_req),
        .data_count(data_count),
        .data_word(data_word),
        .data_ack(original_data_ack),
        .data_lost(original_data_lost),
        .report_req(report_req),
        .report_word0(report_word0),
        .report_word1(report_word1),
        .report_word2(report_word2),
        .report_word3(report_word3),
        .report_ack(original_report_ack),
        .event_req(event_req),
        .event_hold(event_hold),
        .event_code(event_code),
        .event_word(event_word),
        .event_ack(original_event_ack),
        .time_req(time_req),
        .time_mark(time_mark),
        .time_word0(time_word0),
        .time_word1(time_word1),
        .time_ack(original_time_ack),
        .reply_req(reply_req),
        .reply_addr(reply_addr),
        .reply_word(reply_word),
        .reply_ack(original_reply_ack),
        .seg_req(original_seg_req),
        .seg_index(original_seg_index),
        .seg_grant(original_seg_grant),
        .seg_valid(original_seg_valid),
        .seg_word(original_seg_word),
        .seg_abort(original_seg_abort),
        .seg_cancel(original_seg_cancel),
        .seg_pause(original_seg_pause),
        .seg_drained(original_seg_drained),
        .dropped(original_dropped),
        .host_clk(clk),
        .host_rst_n(host_rst_n),
        .word_valid(original_word_valid),
        .word_data(original_word_data),
        .word_ready(word_ready),
        .tx_busy(tx_busy),
        .tx_clear(original_tx_clear),
        .irq(original_irq)
    );

    // mutated pair with its own read port
    wire         mutant_rd_req;
    wire [7:0]   mutant_rd_addr;
    wire         mutant_rd_grant = mutant_rd_req & port_free;
    reg          mutant_grant_d1;
    reg          mutant_rd_data_valid;
    wire         mutant_seg_req;
    wire [1:0]   mutant_seg_index;
    wire         mutant_seg_grant;
    wire         mutant_seg_valid;
    wire [31:0]  mutant_seg_word;
    wire         mutant_seg_abort;
    wire         mutant_seg_cancel;
    wire         mutant_seg_pause;
    wire         mutant_seg_drained;
    wire         mutant_busy;
    wire         mutant_data_ack;
    wire         mutant_data_lost;
    wire         mutant_report_ack;
    wire         mutant_event_ack;
    wire         mutant_time_ack;
    wire         mutant_reply_ack;
    wire         mutant_dropped;
    wire         mutant_word_valid;
    wire [31:0]  mutant_word_data;
    wire         mutant_tx_clear;
    wire         mutant_irq;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mutant_grant_d1 <= 1'b0;
            mutant_rd_data_valid <= 1'b0;
        end else begin
            mutant_grant_d1 <= mutant_rd_grant;
            mutant_rd_data_valid <= mutant_grant_d1;
        end
    end

    cir_dump u_mutant_dump (
        .clk(clk),
        .rst_n(rst_n),
        .start(dump_start),
        .half(dump_half),
        .abort(dump_abort),
        .rd_req(mutant_rd_req),
        .rd_addr(mutant_rd_addr),
        .rd_grant(mutant_rd_grant),
        .rd_data_valid(mutant_rd_data_valid),
        .rd_data(rd_data),
        .seg_req(mutant_seg_req),
        .seg_index(mutant_seg_index),
        .seg_grant(mutant_seg_grant),
        .seg_valid(mutant_seg_valid),
        .seg_word(mutant_seg_word),
        .seg_abort(mutant_seg_abort),
        .seg_cancel(mutant_seg_cancel),
        .seg_pause(mutant_seg_pause),
        .seg_drained(mutant_seg_drained),
        .busy(mutant_busy)
    );

    out_buffer_mutant u_mutant (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .data_req(data_req),
        .data_count(data_count),
        .data_word(data_word),
        .data_ack(mutant_data_ack),
        .data_lost(mutant_data_lost),
        .report_req(report_req),
        .report_word0(report_word0),
        .report_word1(report_word1),
        .report_word2(report_word2),
        .report_word3(report_word3),
        .report_ack(mutant_report_ack),
        .event_req(event_req),
        .event_hold(event_hold),
        .event_code(event_code),
        .event_word(event_word),
        .event_ack(mutant_event_ack),
        .time_req(time_req),
        .time_mark(time_mark),
        .time_word0(time_word0),
        .time_word1(time_word1),
        .time_ack(mutant_time_ack),
        .reply_req(reply_req),
        .reply_addr(reply_addr),
        .reply_word(reply_word),
        .reply_ack(mutant_reply_ack),
        .seg_req(mutant_seg_req),
        .seg_index(mutant_seg_index),
        .seg_grant(mutant_seg_grant),
        .seg_valid(mutant_seg_valid),
        .seg_word(mutant_seg_word),
        .seg_abort(mutant_seg_abort),
        .seg_cancel(mutant_seg_cancel),
        .seg_pause(mutant_seg_pause),
        .seg_drained(mutant_seg_drained),
        .dropped(mutant_dropped),
        .host_clk(clk),
        .host_rst_n(host_rst_n),
        .word_valid(mutant_word_valid),
        .word_data(mutant_word_data),
        .word_ready(word_ready),
        .tx_busy(tx_busy),
        .tx_clear(mutant_tx_clear),
        .irq(mutant_irq)
    );

    // every output of the pair but the pause between its own units
    wire [91:0] original_out = {original_rd_req, original_rd_addr, original_seg_req, original_seg_index,
        original_seg_grant, original_seg_valid, original_seg_word, original_seg_abort, original_seg_drained,
        original_busy, original_data_ack, original_data_lost, original_report_ack, original_event_ack,
        original_time_ack, original_reply_ack, original_seg_cancel, original_dropped, original_word_valid,
        original_tx_clear, original_irq, original_word_data};
    wire [91:0] mutant_out = {mutant_rd_req, mutant_rd_addr, mutant_seg_req, mutant_seg_index,
        mutant_seg_grant, mutant_seg_valid, mutant_seg_word, mutant_seg_abort, mutant_seg_drained,
        mutant_busy, mutant_data_ack, mutant_data_lost, mutant_report_ack, mutant_event_ack,
        mutant_time_ack, mutant_reply_ack, mutant_seg_cancel, mutant_dropped, mutant_word_valid,
        mutant_tx_clear, mutant_irq, mutant_word_data};

    // the macros' write ports stand for their contents
    wire [41:0] original_write = {u_original.write_en, u_original.write_addr, u_original.write_data};
    wire [41:0] mutant_write = {u_mutant.write_en, u_mutant.write_addr, u_mutant.write_data};

    always @(posedge clk) begin
        if (started) begin
            assert (mutant_out == original_out);
            assert (mutant_write == original_write);
        end
    end

    // The two pairs differ only in the pause, and only where neither unit
    // reads it. The claims below make that inductive. The spoiled task goes
    // without them, so that its search ends on an output.
    wire [1:0] buffer_state = u_original.state;
    wire [1:0] dump_state = u_original_dump.state;
    wire       dump_stream = dump_state == 2'd2;
    wire       writing = buffer_state == 2'd1;
    wire       pending = u_original_dump.pending;
    wire [2:0] remaining = u_original_dump.remaining;
    wire [8:0] segment_words = {2'd0, u_original.stream_count} + {6'd0, remaining}
        + {2'd0, u_original_dump.reads_left, 2'd0} + {6'd0, pending, 2'd0};

`ifndef SPOILED
    always @(posedge clk) begin
        if (started) begin
            assert (u_mutant.report_full == u_original.report_full);
            assert (u_mutant.event_full == u_original.event_full);
            assert (u_mutant.time_count == u_original.time_count);
            assert (u_mutant.time_head == u_original.time_head);
            assert (u_mutant.event_owed == u_original.event_owed);
            assert (u_mutant.event_late == u_original.event_late);
            assert (u_mutant.drop_backlog == u_original.drop_backlog);
            assert (u_mutant.dropped == u_original.dropped);
            assert (u_mutant.state == u_original.state);
            assert (u_mutant.kind == u_original.kind);
            assert (u_mutant.word_index == u_original.word_index);
            assert (u_mutant.stream_count == u_original.stream_count);
            assert (u_mutant.segment_open == u_original.segment_open);
            assert (u_mutant.behind == u_original.behind);
            assert (u_mutant.abandoned == u_original.abandoned);
            assert (u_mutant.write_ptr == u_original.write_ptr);
            assert (u_mutant.packet_start == u_original.packet_start);
            assert (u_mutant.commit == u_original.commit);
            assert (u_mutant.publish == u_original.publish);
            assert (u_mutant.publish_gray == u_original.publish_gray);
            assert (u_mutant.write_last == u_original.write_last);
            assert (u_mutant.seg_grant == u_original.seg_grant);
            assert (u_mutant.read_view == u_original.read_view);
            assert (u_mutant.publish_view == u_original.publish_view);
            assert (u_mutant.open_delay == u_original.open_delay);
            assert (u_mutant.core_hold == u_original.core_hold);
            assert (u_mutant.read_bin == u_original.read_bin);
            assert (u_mutant.read_gray == u_original.read_gray);
            assert (u_mutant.fetch_issued == u_original.fetch_issued);
            assert (u_mutant.fetch_ready == u_original.fetch_ready);
            assert (u_mutant.word_valid == u_original.word_valid);
            assert (u_mutant.word_bank == u_original.word_bank);
            assert (u_mutant.irq == u_original.irq);
            assert (u_mutant.u_core_bridge.request_n == u_original.u_core_bridge.request_n);
            assert (u_mutant.u_host_bridge.request_n == u_original.u_host_bridge.request_n);
            assert (u_mutant_dump.state == u_original_dump.state);
            assert (u_mutant_dump.dump_half == u_original_dump.dump_half);
            assert (u_mutant_dump.segment == u_original_dump.segment);
            assert (u_mutant_dump.group == u_original_dump.group);
            assert (u_mutant_dump.reads_left == u_original_dump.reads_left);
            assert (u_mutant_dump.pending == u_original_dump.pending);
            assert (u_mutant_dump.remaining == u_original_dump.remaining);
            assert (u_mutant_dump.hold == u_original_dump.hold);
            assert (mutant_grant_d1 == original_grant_d1);
            assert (mutant_rd_data_valid == original_rd_data_valid);

            // the pause is read in a streaming state only
            if (mutant_seg_pause != original_seg_pause) begin
                assert (!dump_stream && buffer_state != 2'd2);
            end

            // the dump streams exactly while the buffer writes its segment
            if (buffer_state == 2'd2) begin
                assert (u_original.segment_open);
            end
            if (u_original.abandoned) begin
                assert (u_original.segment_open && u_original.behind);
            end
            if (original_seg_grant) begin
                assert (writing && u_original.kind == 3'd5 && !dump_stream);
            end
            if (dump_state == 2'd1) begin
                assert (!original_grant_d1);
            end
            assert (buffer_state != 2'd3 && dump_state != 2'd3);
            assert (remaining <= 3'd4);
            if (!dump_stream) begin
                assert (remaining == 3'd0 && !pending);
            end
            if (dump_stream) begin
                assert (u_original.segment_open && !u_original.abandoned && buffer_state != 2'd0);
                assert (segment_words == 9'd124);
                assert (pending == (original_grant_d1 || original_rd_data_valid));
                assert (!(original_grant_d1 && original_rd_data_valid));
                if (original_grant_d1) begin
                    assert (remaining <= 3'd2);
                end
                if (original_rd_data_valid) begin
                    assert (remaining <= 3'd1);
                end
                if (writing) begin
                    assert (original_seg_pause && remaining == 3'd0 && !pending);
                end
            end
        end
    end
`endif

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

// The slot stores load in every cycle. They feed only the packet words,
// which both pairs take from the same inputs.
module clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire scan_en,
    output wire gated_clk
);

    assign gated_clk = clk;

endmodule
