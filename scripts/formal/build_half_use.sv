module build_half_use (
    input wire         clk,
    input wire         rst_n,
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
    input wire         scan_en,
    input wire         mf_lead,
    input wire         mf_valid,
    input wire [31:0]  mf_i,
    input wire [31:0]  mf_q,
    input wire [8:0]   acc_symbols,
    input wire [2:0]   rd_req,
    input wire [7:0]   rd_addr0,
    input wire [7:0]   rd_addr1,
    input wire [7:0]   rd_addr2,
    input wire         dump_rd_grant,
    input wire         dump_rd_data_valid,
    input wire [127:0] dump_rd_data,
    input wire         seg_grant,
    input wire         seg_cancel,
    input wire         seg_pause
);

    reg started = 1'b0;

    always @(posedge clk) begin
        started <= 1'b1;
    end

    always @(*) begin
        if (!started) begin
            assume (!rst_n);
        end
    end

    // accumulator outputs
    wire         bin_valid;
    wire [6:0]   bin_group;
    wire         symbol_last;
    wire         acc_busy;
    wire         acc_done;
    wire         acc_done_half;
    wire [2:0]   rd_grant;
    wire [2:0]   rd_data_valid;
    wire [127:0] rd_data;

    // reception control, mutated
    wire        dump_busy;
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

    rx_control_mutant u_mutant (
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

    // CIR dump unit, whose busy flag reception control reads
    wire        dump_rd_req;
    wire [7:0]  dump_rd_addr;
    wire        seg_req;
    wire [1:0]  seg_index;
    wire        seg_valid;
    wire [31:0] seg_word;
    wire        seg_abort;
    wire        seg_drained;

    cir_dump u_dump (
        .clk(clk),
        .rst_n(rst_n),
        .start(dump_start),
        .half(dump_half),
        .abort(dump_abort),
        .rd_req(dump_rd_req),
        .rd_addr(dump_rd_addr),
        .rd_grant(dump_rd_grant),
        .rd_data_valid(dump_rd_data_valid),
        .rd_data(dump_rd_data),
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

    // accumulator, its memories' read data free
    accumulator u_accumulator (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .mf_lead(mf_lead),
        .mf_valid(mf_valid),
        .mf_i(mf_i),
        .mf_q(mf_q),
        .count_start(count_start),
        .count_stop(count_stop),
        .acc_start(acc_start),
        .acc_half(acc_half),
        .acc_symbols(acc_symbols),
        .acc_abort(acc_abort),
        .bin_valid(bin_valid),
        .bin_group(bin_group),
        .symbol_last(symbol_last),
        .acc_busy(acc_busy),
        .acc_done(acc_done),
        .acc_done_half(acc_done_half),
        .rd_req(rd_req),
        .rd_addr0(rd_addr0),
        .rd_addr1(rd_addr1),
        .rd_addr2(rd_addr2),
        .rd_grant(rd_grant),
        .rd_data_valid(rd_data_valid),
        .rd_data(rd_data)
    );

    // The template build ends long before an accumulation can complete: it
    // reads at most 34 words, and an accumulation takes at least 16 symbols.
    wire build_active = u_mutant.build_active;

    always @(*) begin
        if (started) begin
            assume (!(acc_done && build_active));
        end
    end

    // use0 of the original unit, from the mutated unit's own registers
    wire le_active = u_mutant.le_active;
    wire [2:0] state = u_mutant.state;
    wire listening = u_mutant.listening;
    wire half_done = u_mutant.half_done;
    wire restart = (u_mutant.launch[1] & listening) | u_mutant.relisten;
    wire use0 = u_mutant.use0;
    wire original_use0 = use0 | (build_active & ~build_half);

    // Accumulation fills the half that reception control last asked for,
    // the leading edge reads the other one in listen, and the build keeps
    // the detected half while accumulation's half stays the other. The
    // spoiled task leaves these out, so that its search ends on the reads.
`ifndef SPOILED
    always @(posedge clk) begin
        if (rst_n && started) begin
            assert (!(u_accumulator.active && u_accumulator.pending));
            if (acc_start) assert (state == 3'd2 || acc_abort);
            if (state != 3'd2) assert ((!u_accumulator.active && !u_accumulator.pending) || acc_abort);
            if (u_mutant.launch != 2'b00) assert (!u_accumulator.active && !u_accumulator.pending);
            if (u_accumulator.active) assert (u_accumulator.half == acc_half);
            if (u_accumulator.pending) assert (u_accumulator.pending_half == acc_half);
            if (le_active) assert (state == 3'd2 && acc_half == ~le_half);
            if (build_active) assert (acc_half == ~build_half);
            if (u_mutant.dump_active) assert (u_mutant.dump_half == ~acc_half);
        end
    end
`endif

    // use0 is read at a completed half of 1 and at a restart from half 0
    always @(posedge clk) begin
        if (rst_n && started) begin
            if (half_done && acc_done_half) assert (use0 == original_use0);
            if (restart && !acc_half) assert (use0 == original_use0);
        end
    end

endmodule

// the accumulation memories' wrapper, its read data free in every cycle
module sram_2p_256x16 (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        rd_en,
    input  wire [7:0]  rd_addr,
    output wire [15:0] rd_data,
    input  wire        wr_en,
    input  wire [7:0]  wr_addr,
    input  wire [15:0] wr_data
);

    (* anyseq *) reg [15:0] data;

    assign rd_data = data;

endmodule
