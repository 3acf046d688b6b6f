module dump_start_busy (
    input wire         clk,
    input wire         rx_enable,
    input wire         dump_on_detect,
    input wire         dump_every_half,
    input wire [15:0]  data_symbols,
    input wire [15:0]  data_offset,
    input wire         grp_valid,
    input wire [39:0]  grp_index,
    input wire         gap,
    input wire         lost_event,
    input wire         lost_flag,
    input wire         sample_reset_event,
    input wire         sync_valid,
    input wire [39:0]  sync_index,
    input wire         bin_valid,
    input wire [6:0]   bin_group,
    input wire         acc_done,
    input wire         acc_done_half,
    input wire         le_done,
    input wire         le_detected,
    input wire [16:0]  le_peak,
    input wire [8:0]   le_peak_bin,
    input wire [16:0]  le_noise,
    input wire [8:0]   le_fp_bin,
    input wire         sfd_match,
    input wire         sfd_timed_out,
    input wire         build_done,
    input wire         zs_lead,
    input wire         sym_valid,
    input wire         sym_pos,
    input wire         sym_pol,
    input wire         late_error,
    input wire         data_ack,
    input wire         data_lost,
    input wire         event_ack,
    input wire         time_ack,
    input wire         rd_grant,
    input wire         rd_data_valid,
    input wire [127:0] rd_data,
    input wire         seg_grant,
    input wire         seg_cancel,
    input wire         seg_pause
);

    reg rst_n = 1'b0;

    always @(posedge clk) begin
        rst_n <= 1'b1;
    end

    // reception control, with the dump unit's busy fed back as in the core
    wire        dump_start;
    wire        dump_half;
    wire        dump_abort;
    wire        dump_busy;

    wire [39:0] stage0_index;
    wire        count_start;
    wire        count_stop;
    wire        acc_start;
    wire        acc_half;
    wire        acc_abort;
    wire        le_start;
    wire        le_half;
    wire        sfd_start;
    wire        build_start;
    wire        build_half;
    wire        data_start;
    wire [39:0] d0_index;
    wire        unit_abort;
    wire        data_req;
    wire [4:0]  data_count;
    wire [31:0] data_word;
    wire        report_req;
    wire [31:0] report_word0;
    wire [31:0] report_word1;
    wire [31:0] report_word2;
    wire [31:0] report_word3;
    wire        event_req;
    wire [7:0]  event_code;
    wire [31:0] event_word;
    wire        time_req;
    wire [31:0] time_word0;
    wire [31:0] time_word1;
    wire [4:0]  status;
    wire [7:0]  last_event;

    rx_control u_rx_control (
        .clk(clk),
        .rst_n(rst_n),
        .rx_enable(rx_enable),
        .dump_on_detect(dump_on_detect),
        .dump_every_half(dump_every_half),
        .data_symbols(data_symbols),
        .data_offset(data_offset),
        .grp_valid(grp_valid),
        .grp_index(grp_index),
        .gap(gap),
        .lost_event(lost_event),
        .lost_flag(lost_flag),
        .sample_reset_event(sample_reset_event),
        .sync_valid(sync_valid),
        .sync_index(sync_index),
        .stage0_index(stage0_index),
        .count_start(count_start),
        .count_stop(count_stop),
        .acc_start(acc_start),
        .acc_half(acc_half),
        .acc_abort(acc_abort),
        .bin_valid(bin_valid),
        .bin_group(bin_group),
        .acc_done(acc_done),
        .acc_done_half(acc_done_half),
        .le_start(le_start),
        .le_half(le_half),
        .le_done(le_done),
        .le_detected(le_detected),
        .le_peak(le_peak),
        .le_peak_bin(le_peak_bin),
        .le_noise(le_noise),
        .le_fp_bin(le_fp_bin),
        .sfd_start(sfd_start),
        .sfd_match(sfd_match),
        .sfd_timed_out(sfd_timed_out),
        .build_start(build_start),
        .build_half(build_half),
        .build_done(build_done),
        .zs_lead(zs_lead),
        .sym_valid(sym_valid),
        .sym_pos(sym_pos),
        .sym_pol(sym_pol),
        .late_error(late_error),
        .data_start(data_start),
        .d0_index(d0_index),
        .unit_abort(unit_abort),
        .dump_start(dump_start),
        .dump_half(dump_half),
        .dump_abort(dump_abort),
        .dump_busy(dump_busy),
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
        .event_req(event_req),
        .event_code(event_code),
        .event_word(event_word),
        .event_ack(event_ack),
        .time_req(time_req),
        .time_word0(time_word0),
        .time_word1(time_word1),
        .time_ack(time_ack),
        .status(status),
        .last_event(last_event)
    );

    // original and mutated dump units on the same requests
    wire        rd_req;
    wire [7:0]  rd_addr;
    wire        seg_req;
    wire [1:0]  seg_index;
    wire        seg_valid;
    wire [31:0] seg_word;
    wire        seg_abort;
    wire        seg_drained;

    cir_dump u_original (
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
        .busy(dump_busy)
    );

    wire        mutant_rd_req;
    wire [7:0]  mutant_rd_addr;
    wire        mutant_seg_req;
    wire [1:0]  mutant_seg_index;
    wire        mutant_seg_valid;
    wire [31:0] mutant_seg_word;
    wire        mutant_seg_abort;
    wire        mutant_busy;
    wire        mutant_seg_drained;

    cir_dump_mutant u_mutant (
        .clk(clk),
        .rst_n(rst_n),
        .start(dump_start),
        .half(dump_half),
        .abort(dump_abort),
        .rd_req(mutant_rd_req),
        .rd_addr(mutant_rd_addr),
        .rd_grant(rd_grant),
        .rd_data_valid(rd_data_valid),
        .rd_data(rd_data),
        .seg_req(mutant_seg_req),
        .seg_index(mutant_seg_index),
        .seg_grant(seg_grant),
        .seg_valid(mutant_seg_valid),
        .seg_word(mutant_seg_word),
        .seg_abort(mutant_seg_abort),
        .seg_cancel(seg_cancel),
        .seg_pause(seg_pause),
        .seg_drained(mutant_seg_drained),
        .busy(mutant_busy)
    );

    // The word register has no reset. It is the same in both units once a
    // read has returned, and no word leaves before that.
    reg loaded = 1'b0;

    always @(posedge clk) begin
        if (rd_data_valid) begin
            loaded <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (rst_n) begin
            // a start never meets a busy dump unit
            if (dump_start) begin
                assert (!dump_busy);
            end

            // outputs
            assert (mutant_rd_req == rd_req);
            assert (mutant_rd_addr == rd_addr);
            assert (mutant_seg_req == seg_req);
            assert (mutant_seg_index == seg_index);
            assert (mutant_seg_valid == seg_valid);
            if (seg_valid) begin
                assert (mutant_seg_word == seg_word);
            end
            assert (mutant_seg_abort == seg_abort);
            assert (mutant_seg_drained == seg_drained);
            assert (mutant_busy == dump_busy);

            // registers
            assert (u_mutant.state == u_original.state);
            assert (u_mutant.dump_half == u_original.dump_half);
            assert (u_mutant.segment == u_original.segment);
            assert (u_mutant.group == u_original.group);
            assert (u_mutant.reads_left == u_original.reads_left);
            assert (u_mutant.pending == u_original.pending);
            assert (u_mutant.remaining == u_original.remaining);
            if (u_original.remaining != 3'd0) begin
                assert (loaded);
            end
            if (loaded) begin
                assert (u_mutant.hold == u_original.hold);
            end
        end
    end

endmodule
