module uwbrx_core (
    input  wire        clk_core,
    input  wire        clk_sample,
    input  wire        clk_host,
    input  wire        rst_core_n,
    input  wire        rst_sample_n,
    input  wire        rst_host_n,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [14:0] sample_i,
    input  wire [14:0] sample_q,
    input  wire        sample_valid,
    input  wire        time_sync,
    input  wire [7:0]  host_rx_data,
    input  wire        host_rx_valid,
    input  wire        host_tx_ready,
    output wire [1:0]  fe_ctrl,
    output wire        host_rx_ready,
    output wire [7:0]  host_tx_data,
    output wire        host_tx_valid,
    output wire        irq,
    output wire [4:0]  status
);

    parameter DESPREAD_TAPS = 16;

    // clocks and resets
    wire         sample_clk;
    wire         host_clk;
    wire         core_rst_n;
    wire         sample_rst_n;
    wire         host_rst_n;

    // sample path
    wire [31:0]  capture_word;
    wire         capture_valid;
    wire [31:0]  fifo_data;
    wire         fifo_valid;
    wire         fifo_pop;
    wire         lost_flag_core;
    wire         lost_flag;
    wire         lost_event;
    wire         sample_reset_event;
    wire         grp_valid;
    wire [11:0]  grp_i;
    wire [11:0]  grp_q;
    wire [39:0]  grp_index;
    wire         gap;
    wire         sync_valid;
    wire [39:0]  sync_index;
    wire [1451:0] line_i;
    wire [1451:0] line_q;
    wire         mf_lead;
    wire         mf_valid;
    wire [31:0]  mf_i;
    wire [31:0]  mf_q;

    // accumulation and its readers
    wire         count_start;
    wire         count_stop;
    wire         acc_start;
    wire         acc_half;
    wire         acc_abort;
    wire         bin_valid;
    wire [6:0]   bin_group;
    wire         symbol_last;
    wire         acc_busy;
    wire         acc_done;
    wire         acc_done_half;
    wire [2:0]   rd_req;
    wire         le_rd_req;
    wire         tmpl_rd_req;
    wire         dump_rd_req;
    wire [7:0]   le_rd_addr;
    wire [7:0]   tmpl_rd_addr;
    wire [7:0]   dump_rd_addr;
    wire [2:0]   rd_grant;
    wire [2:0]   rd_data_valid;
    wire [127:0] rd_data;

    // leading edge, delimiter, template
    wire         le_start;
    wire         le_half;
    wire         le_busy;
    wire         le_done;
    wire         le_detected;
    wire [16:0]  le_peak;
    wire [8:0]   le_peak_bin;
    wire [16:0]  le_noise;
    wire [8:0]   le_fp_bin;
    wire [3:0]   le_ref_i;
    wire [3:0]   le_ref_q;
    wire         sfd_start;
    wire         sfd_busy;
    wire         sfd_match;
    wire         sfd_timed_out;
    wire [10:0]  phase_value;
    wire         phase_load_real;
    wire         phase_load_imag;
    wire         build_start;
    wire         build_half;
    wire         build_done;
    wire         building;
    wire         sym_valid;
    wire         sym_pos;
    wire         sym_pol;
    wire         unit_abort;

    // data phase
    wire [39:0]  stage0_index;
    wire         data_start;
    wire [39:0]  d0_index;
    wire         zs_lead;
    wire [3:0]   zs_lead_group;
    wire         zs_valid;
    wire         zs_window;
    wire [3:0]   zs_group;
    wire         zs_last;
    wire [31:0]  zs_i;
    wire [31:0]  zs_q;
    wire         track_valid;
    wire         track_window;
    wire [7:0]   track_early_i;
    wire [7:0]   track_early_q;
    wire [7:0]   track_late_i;
    wire [7:0]   track_late_q;
    wire         data_busy;
    wire         data_done;
    wire         late_error;
    wire [10:0]  dll_offset;
    wire         dll_apply;

    // configuration
    wire         rx_enable;
    wire         dump_on_detect;
    wire         dump_every_half;
    wire         dll_enable;
    wire         phase_track;
    wire [30:0]  code_pos;
    wire [30:0]  code_neg;
    wire [8:0]   acc_symbols;
    wire [7:0]   peak_ratio;
    wire [7:0]   fp_ratio;
    wire [6:0]   noise_gap;
    wire [5:0]   search_len;
    wire [16:0]  peak_min;
    wire [15:0]  sfd_pattern;
    wire [4:0]   sfd_len;
    wire [7:0]   sfd_timeout;
    wire [15:0]  data_symbols;
    wire [15:0]  data_offset;
    wire [4:0]   tmpl_groups;
    wire [3:0]   tmpl_pre;
    wire [14:0]  scr_seed;
    wire [15:0]  dll_thresh;
    wire [7:0]   last_event;

    // host side
    wire         byte_valid;
    wire [7:0]   byte_data;
    wire         byte_pop;
    wire         host_reset_event;
    wire         cfg_wr;
    wire         cfg_rd;
    wire [7:0]   cfg_addr;
    wire [31:0]  cfg_wdata;
    wire [31:0]  cfg_rdata;
    wire         reply_req;
    wire [7:0]   reply_addr;
    wire [31:0]  reply_word;
    wire         reply_ack;
    wire         malformed;
    wire         dropped;

    // packets into the output buffer
    wire         data_req;
    wire [4:0]   data_count;
    wire [31:0]  data_word;
    wire         data_ack;
    wire         data_lost;
    wire         report_req;
    wire         report_due;
    wire [31:0]  report_word0;
    wire [31:0]  report_word1;
    wire [31:0]  report_word2;
    wire [31:0]  report_word3;
    wire         report_ack;
    wire         event_req;
    wire [7:0]   event_code;
    wire [31:0]  event_word;
    wire         event_ack;
    wire         time_req;
    wire [31:0]  time_word0;
    wire [31:0]  time_word1;
    wire         time_ack;
    wire         dump_start;
    wire         dump_half;
    wire         dump_abort;
    wire         dump_busy;
    wire         seg_req;
    wire [1:0]   seg_index;
    wire         seg_grant;
    wire         seg_valid;
    wire [31:0]  seg_word;
    wire         seg_abort;
    wire         seg_cancel;
    wire         seg_pause;
    wire         seg_drained;
    wire         word_valid;
    wire [31:0]  word_data;
    wire         word_ready;
    wire         tx_busy;
    wire         tx_clear;
    wire [7:0]   tx_byte;
    wire [7:0]   scan_out;

    // sample and host domains run on clk_core in test mode
    clock_mux u_sample_clk_mux (
        .func_clk(clk_sample),
        .test_clk(clk_core),
        .test_mode(test_mode),
        .clk_out(sample_clk)
    );

    clock_mux u_host_clk_mux (
        .func_clk(clk_host),
        .test_clk(clk_core),
        .test_mode(test_mode),
        .clk_out(host_clk)
    );

    reset_sync u_core_rst_sync (
        .clk(clk_core),
        .rst_in_n(rst_core_n),
        .test_mode(test_mode),
        .rst_out_n(core_rst_n)
    );

    reset_sync u_sample_rst_sync (
        .clk(sample_clk),
        .rst_in_n(rst_sample_n),
        .test_mode(test_mode),
        .rst_out_n(sample_rst_n)
    );

    reset_sync u_host_rst_sync (
        .clk(host_clk),
        .rst_in_n(rst_host_n),
        .test_mode(test_mode),
        .rst_out_n(host_rst_n)
    );

    // sample capture to sample groups
    sample_capture u_sample_capture (
        .clk(sample_clk),
        .rst_n(sample_rst_n),
        .sample_i(sample_i),
        .sample_q(sample_q),
        .sample_valid(sample_valid),
        .time_sync(time_sync),
        .word(capture_word),
        .word_valid(capture_valid)
    );

    sample_fifo u_sample_fifo (
        .wr_clk(sample_clk),
        .wr_rst_n(sample_rst_n),
        .wr_data(capture_word),
        .wr_valid(capture_valid),
        .rd_clk(clk_core),
        .rd_rst_n(core_rst_n),
        .rd_pop(fifo_pop),
        .rd_data(fifo_data),
        .rd_valid(fifo_valid),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .lost_flag(lost_flag),
        .lost_flag_core(lost_flag_core),
        .lost_event(lost_event),
        .sample_reset_event(sample_reset_event)
    );

    // the read half holds no word once a sample reset has cleared it, so one
    // pulse empties the gearbox
    gearbox u_gearbox (
        .clk(clk_core),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .clear(sample_reset_event),
        .fifo_data(fifo_data),
        .fifo_valid(fifo_valid),
        .fifo_pop(fifo_pop),
        .grp_valid(grp_valid),
        .grp_i(grp_i),
        .grp_q(grp_q),
        .grp_index(grp_index),
        .gap(gap),
        .sync_valid(sync_valid),
        .sync_index(sync_index)
    );

    // correlation and accumulation
    delay_line u_delay_line (
        .clk(clk_core),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .shift(grp_valid),
        .in_i(grp_i),
        .in_q(grp_q),
        .line_i(line_i),
        .line_q(line_q)
    );

    matched_filter u_matched_filter (
        .clk(clk_core),
        .rst_n(core_rst_n),
        .shift(grp_valid),
        .line_i(line_i),
        .line_q(line_q),
        .code_pos(code_pos),
        .code_neg(code_neg),
        .mf_lead(mf_lead),
        .mf_valid(mf_valid),
        .mf_i(mf_i),
        .mf_q(mf_q)
    );

    assign rd_req[0] = le_rd_req;
    assign rd_req[1] = tmpl_rd_req;
    assign rd_req[2] = dump_rd_req;

    accumulator u_accumulator (
        .clk(clk_core),
        .rst_n(core_rst_n),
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
        .rd_addr0(le_rd_addr),
        .rd_addr1(tmpl_rd_addr),
        .rd_addr2(dump_rd_addr),
        .rd_grant(rd_grant),
        .rd_data_valid(rd_data_valid),
        .rd_data(rd_data)
    );

    // first path and delimiter
    leading_edge u_leading_edge (
        .clk(clk_core),
        .rst_n(core_rst_n),
        .start(le_start),
        .half(le_half),
        .peak_ratio(peak_ratio),
        .fp_ratio(fp_ratio),
        .noise_gap(noise_gap),
        .search_len(search_len),
        .peak_min(peak_min),
        .abort(unit_abort),
        .rd_req(le_rd_req),
        .rd_addr(le_rd_addr),
        .rd_grant(rd_grant[0]),
        .rd_data_valid(rd_data_valid[0]),
        .rd_data(rd_data),
        .busy(le_busy),
        .done(le_done),
        .detected(le_detected),
        .peak(le_peak),
        .peak_bin(le_peak_bin),
        .noise(le_noise),
        .fp_bin(le_fp_bin),
        .ref_i(le_ref_i),
        .ref_q(le_ref_q)
    );

    sfd_detect u_sfd_detect (
        .clk(clk_core),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .start(sfd_start),
        .fp_bin(le_fp_bin),
        .ref_i(le_ref_i),
        .ref_q(le_ref_q),
        .abort(unit_abort),
        .sfd_pattern(sfd_pattern),
        .sfd_len(sfd_len),
        .sfd_timeout(sfd_timeout),
        .bin_valid(bin_valid),
        .bin_group(bin_group),
        .symbol_last(symbol_last),
        .mf_i(mf_i),
        .mf_q(mf_q),
        .busy(sfd_busy),
        .match(sfd_match),
        .timeout(sfd_timed_out),
        .phase_value(phase_value),
        .phase_load_real(phase_load_real),
        .phase_load_imag(phase_load_imag)
    );

    // data phase
    despreader #(
        .DESPREAD_TAPS(DESPREAD_TAPS)
    ) u_despreader (
        .clk(clk_core),
        .rst_n(core_rst_n),
        .line_i(line_i),
        .line_q(line_q),
        .shift(grp_valid),
        .stage0_index(stage0_index),
        .data_start(data_start),
        .d0_index(d0_index),
        .data_symbols(data_symbols),
        .tmpl_groups(tmpl_groups),
        .tmpl_pre(tmpl_pre),
        .seed(scr_seed),
        .abort(unit_abort),
        .dll_offset(dll_offset),
        .dll_apply(dll_apply),
        .zs_lead(zs_lead),
        .zs_lead_group(zs_lead_group),
        .zs_valid(zs_valid),
        .zs_window(zs_window),
        .zs_group(zs_group),
        .zs_last(zs_last),
        .zs_i(zs_i),
        .zs_q(zs_q),
        .track_valid(track_valid),
        .track_window(track_window),
        .track_early_i(track_early_i),
        .track_early_q(track_early_q),
        .track_late_i(track_late_i),
        .track_late_q(track_late_q),
        .data_busy(data_busy),
        .data_done(data_done),
        .late_error(late_error)
    );

    dll u_dll (
        .clk(clk_core),
        .rst_n(core_rst_n),
        .dll_enable(dll_enable),
        .dll_thresh(dll_thresh),
        .data_start(data_start),
        .track_valid(track_valid),
        .track_window(track_window),
        .track_early_i(track_early_i),
        .track_early_q(track_early_q),
        .track_late_i(track_late_i),
        .track_late_q(track_late_q),
        .dll_offset(dll_offset),
        .dll_apply(dll_apply)
    );

    template_unit u_template_unit (
        .clk(clk_core),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .build_start(build_start),
        .half(build_half),
        .fp_bin(le_fp_bin),
        .tmpl_groups(tmpl_groups),
        .tmpl_pre(tmpl_pre),
        .abort(unit_abort),
        .rd_req(tmpl_rd_req),
        .rd_addr(tmpl_rd_addr),
        .rd_grant(rd_grant[1]),
        .rd_data_valid(rd_data_valid[1]),
        .rd_data(rd_data),
        .build_done(build_done),
        .building(building),
        .zs_lead(zs_lead),
        .zs_lead_group(zs_lead_group),
        .zs_valid(zs_valid),
        .zs_window(zs_window),
        .zs_group(zs_group),
        .zs_last(zs_last),
        .zs_i(zs_i),
        .zs_q(zs_q),
        .phase_track(phase_track),
        .phase_value(phase_value),
        .phase_load_real(phase_load_real),
        .phase_load_imag(phase_load_imag),
        .data_start(data_start),
        .sym_valid(sym_valid),
        .sym_pos(sym_pos),
        .sym_pol(sym_pol)
    );

    // reception sequence
    rx_control u_rx_control (
        .clk(clk_core),
        .rst_n(core_rst_n),
        .rx_enable(rx_enable),
        .dump_on_detect(dump_on_detect),
        .dump_every_half(dump_every_half),
        .data_symbols(data_symbols),
        .data_offset(data_offset),
        .grp_valid(grp_valid),
        .grp_index(grp_index),
        .gap(gap),
        .lost_event(lost_event),
        .lost_flag(lost_flag_core),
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
        .report_due(report_due),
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

    // configuration packets
    host_rx u_host_rx (
        .host_clk(host_clk),
        .host_rst_n(host_rst_n),
        .host_rx_data(host_rx_data),
        .host_rx_valid(host_rx_valid),
        .host_rx_ready(host_rx_ready),
        .clk(clk_core),
        .rst_n(core_rst_n),
        .byte_valid(byte_valid),
        .byte_data(byte_data),
        .byte_pop(byte_pop),
        .host_reset_event(host_reset_event),
        .test_mode(test_mode),
        .scan_en(scan_en)
    );

    packet_parser u_packet_parser (
        .clk(clk_core),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .clear(host_reset_event),
        .byte_valid(byte_valid),
        .byte_data(byte_data),
        .byte_pop(byte_pop),
        .cfg_wr(cfg_wr),
        .cfg_rd(cfg_rd),
        .cfg_addr(cfg_addr),
        .cfg_wdata(cfg_wdata),
        .cfg_rdata(cfg_rdata),
        .reply_req(reply_req),
        .reply_addr(reply_addr),
        .reply_word(reply_word),
        .reply_ack(reply_ack),
        .malformed(malformed)
    );

    config_regs u_config_regs (
        .clk(clk_core),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .cfg_wr(cfg_wr),
        .cfg_addr(cfg_addr),
        .cfg_wdata(cfg_wdata),
        .rd_addr(cfg_addr),
        .rd_data(cfg_rdata),
        .status_state(status[2:0]),
        .status_lost(lost_flag_core),
        .status_error(status[4]),
        .status_event(last_event),
        .status_dll_offset(dll_offset),
        .malformed(malformed),
        .dropped(dropped),
        .rx_enable(rx_enable),
        .dump_on_detect(dump_on_detect),
        .dump_every_half(dump_every_half),
        .dll_enable(dll_enable),
        .phase_track(phase_track),
        .fe_ctrl(fe_ctrl),
        .code_pos(code_pos),
        .code_neg(code_neg),
        .acc_symbols(acc_symbols),
        .peak_ratio(peak_ratio),
        .fp_ratio(fp_ratio),
        .noise_gap(noise_gap),
        .search_len(search_len),
        .peak_min(peak_min),
        .sfd_pattern(sfd_pattern),
        .sfd_len(sfd_len),
        .sfd_timeout(sfd_timeout),
        .data_symbols(data_symbols),
        .data_offset(data_offset),
        .tmpl_groups(tmpl_groups),
        .tmpl_pre(tmpl_pre),
        .scr_seed(scr_seed),
        .dll_thresh(dll_thresh)
    );

    // output packets
    cir_dump u_cir_dump (
        .clk(clk_core),
        .rst_n(core_rst_n),
        .start(dump_start),
        .half(dump_half),
        .abort(dump_abort),
        .rd_req(dump_rd_req),
        .rd_addr(dump_rd_addr),
        .rd_grant(rd_grant[2]),
        .rd_data_valid(rd_data_valid[2]),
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

    out_buffer u_out_buffer (
        .clk(clk_core),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .test_mode(test_mode),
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
        .event_hold(report_due),
        .event_code(event_code),
        .event_word(event_word),
        .event_ack(event_ack),
        .time_req(time_req),
        .time_mark(sync_valid),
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
        .host_clk(host_clk),
        .host_rst_n(host_rst_n),
        .word_valid(word_valid),
        .word_data(word_data),
        .word_ready(word_ready),
        .tx_busy(tx_busy),
        .tx_clear(tx_clear),
        .irq(irq)
    );

    host_tx u_host_tx (
        .host_clk(host_clk),
        .host_rst_n(host_rst_n),
        .rst_n(core_rst_n),
        .clear(tx_clear),
        .word_valid(word_valid),
        .word_data(word_data),
        .word_ready(word_ready),
        .host_tx_ready(host_tx_ready),
        .host_tx_data(tx_byte),
        .host_tx_valid(host_tx_valid),
        .busy(tx_busy)
    );

    // scan outputs, tied until the chains are stitched
    sg13g2_tielo u_scan_out_tie_0 (.L_LO(scan_out[0]));
    sg13g2_tielo u_scan_out_tie_1 (.L_LO(scan_out[1]));
    sg13g2_tielo u_scan_out_tie_2 (.L_LO(scan_out[2]));
    sg13g2_tielo u_scan_out_tie_3 (.L_LO(scan_out[3]));
    sg13g2_tielo u_scan_out_tie_4 (.L_LO(scan_out[4]));
    sg13g2_tielo u_scan_out_tie_5 (.L_LO(scan_out[5]));
    sg13g2_tielo u_scan_out_tie_6 (.L_LO(scan_out[6]));
    sg13g2_tielo u_scan_out_tie_7 (.L_LO(scan_out[7]));

    assign host_tx_data = test_mode ? scan_out : tx_byte;

endmodule
