module lost_count (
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
    input wire         dump_busy
);

    reg rst_n = 1'b0;

    always @(posedge clk) begin
        rst_n <= 1'b1;
    end

    // reception control, every input free
    wire        dump_start;
    wire        dump_half;
    wire        dump_abort;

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


    // data packets lost since the count was last cleared, stopping at 255
    wire       clear = u_rx_control.detect | u_rx_control.raise | u_rx_control.stop_all;
    wire       lost_seen = u_rx_control.lost_seen;
    wire [7:0] frame_lost = u_rx_control.frame_lost;
    reg  [8:0] drops;

    always @(posedge clk) begin
        if (!rst_n || clear) begin
            drops <= 9'd0;
        end else if (lost_seen && drops != 9'd255) begin
            drops <= drops + 9'd1;
        end
    end

    // The increment and the full flag stand for the count as it is, which
    // makes the count inductive. The spoiled task leaves them out, so that
    // its search ends on the count itself.
    always @(posedge clk) begin
        if (rst_n) begin
            assert (drops <= 9'd255);
`ifndef SPOILED
            assert (u_rx_control.lost_plus == frame_lost + 8'd1);
            assert (u_rx_control.lost_full == (frame_lost == 8'hff));
`endif
            assert (frame_lost == drops[7:0]);
        end
    end

    // The frame's checks need a buffer that drops only waiting packets. The
    // count's own spoiled task goes without them and drops in any cycle.
`ifndef COUNT_ONLY
    // the output buffer drops only a waiting data packet, and acknowledges it
    always @(*) begin
        assume (!data_lost || (data_req && data_ack));
    end

    // frame of the waiting data packet
    wire flush = u_rx_control.flush;
    wire raise = u_rx_control.raise;
    reg  packet_current;

    always @(posedge clk) begin
        if (!rst_n) begin
            packet_current <= 1'b0;
        end else if (flush) begin
            packet_current <= 1'b1;
        end else if (clear) begin
            packet_current <= 1'b0;
        end
    end

    // drops of the current frame's packets before this cycle, and with this cycle's
    wire       frame_drop = data_lost && packet_current;
    reg  [8:0] frame_drops;
    wire [8:0] frame_drops_now = (frame_drop && frame_drops != 9'd255) ? frame_drops + 9'd1 : frame_drops;

    always @(posedge clk) begin
        if (!rst_n || clear) begin
            frame_drops <= 9'd0;
        end else begin
            frame_drops <= frame_drops_now;
        end
    end

    // the count that reception control holds, its last drop included
    wire [7:0] counted = (lost_seen && !u_rx_control.lost_full) ? u_rx_control.lost_plus : frame_lost;

    // lost of the event word as the output buffer takes it
    reg        offered;
    reg  [7:0] expected_lost;

    always @(posedge clk) begin
        offered <= rst_n && raise;
        expected_lost <= frame_drops_now[7:0];
    end

    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(flush && clear));
            assert (frame_drops <= 9'd255);
            assert (counted == frame_drops[7:0]);
`ifdef OWED
            assert (!packet_current || u_rx_control.state == 3'd4);
            assert (u_rx_control.data_owed == (data_req && !packet_current));
`endif
            if (offered) begin
                assert (event_word[23:16] == expected_lost);
            end
        end
    end
`endif

endmodule
