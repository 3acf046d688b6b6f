module rx_control (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         rx_enable,
    input  wire         dump_on_detect,
    input  wire         dump_every_half,
    input  wire [15:0]  data_symbols,
    input  wire [15:0]  data_offset,
    input  wire         grp_valid,
    input  wire [39:0]  grp_index,
    input  wire         gap,
    input  wire         lost_event,
    input  wire         lost_flag,
    input  wire         sample_reset_event,
    input  wire         sync_valid,
    input  wire [39:0]  sync_index,
    output reg  [39:0]  stage0_index,
    output reg          count_start,
    output reg          count_stop,
    output reg          acc_start,
    output reg          acc_half,
    output reg          acc_abort,
    input  wire         bin_valid,
    input  wire [6:0]   bin_group,
    input  wire         acc_done,
    input  wire         acc_done_half,
    output reg          le_start,
    output reg          le_half,
    input  wire         le_done,
    input  wire         le_detected,
    input  wire [16:0]  le_peak,
    input  wire [8:0]   le_peak_bin,
    input  wire [16:0]  le_noise,
    input  wire [8:0]   le_fp_bin,
    output reg          sfd_start,
    input  wire         sfd_match,
    input  wire         sfd_timed_out,
    output reg          build_start,
    output reg          build_half,
    input  wire         build_done,
    input  wire         zs_lead,
    input  wire         sym_valid,
    input  wire         sym_pos,
    input  wire         sym_pol,
    input  wire         late_error,
    output reg          data_start,
    output reg  [39:0]  d0_index,
    output reg          unit_abort,
    output reg          dump_start,
    output reg          dump_half,
    output reg          dump_abort,
    input  wire         dump_busy,
    output reg          data_req,
    output reg  [4:0]   data_count,
    output reg  [31:0]  data_word,
    input  wire         data_ack,
    input  wire         data_lost,
    output reg          report_req,
    output wire         report_due,
    output wire [31:0]  report_word0,
    output wire [31:0]  report_word1,
    output wire [31:0]  report_word2,
    output wire [31:0]  report_word3,
    output reg          event_req,
    output wire [7:0]   event_code,
    output wire [31:0]  event_word,
    input  wire         event_ack,
    output reg          time_req,
    output wire [31:0]  time_word0,
    output wire [31:0]  time_word1,
    input  wire         time_ack,
    output wire [4:0]   status,
    output wire [7:0]   last_event
);

    localparam IDLE = 3'd0;
    localparam FILL = 3'd1;
    localparam LISTEN = 3'd2;
    localparam SEARCH = 3'd3;
    localparam DATA = 3'd4;

    localparam EVENT_FRAME = 8'h01;
    localparam EVENT_TIMEOUT = 8'h02;
    localparam EVENT_GAP = 8'h03;
    localparam EVENT_LOST = 8'h04;
    localparam EVENT_RESET = 8'h05;
    localparam EVENT_TEMPLATE = 8'h06;

    reg  [2:0]  state;
    reg  [6:0]  fill_count;
    reg  [1:0]  launch;
    reg  [39:0] sym_next;
    reg  [1:0]  sym_adjust;
    reg  [2:0]  sym_phase;
    reg  [39:0] sym_begin;
    reg  [39:0] sym_start;
    reg         le_active;
    reg         build_active;
    reg         dump_pending;
    reg  [39:0] ts;
    reg         ts_ready;
    reg  [2:0]  ts_phase;
    reg  [29:0] ts_base;
    reg         ts_carry;
    reg  [1:0]  d0_carry;
    reg  [15:0] last_count;
    reg  [7:0]  lost_plus;
    reg         lost_full;
    reg         lost_seen;
    reg         data_owed;
    reg         finishing;
    reg  [15:0] decided;
    reg  [7:0]  frame_lost;
    reg  [31:0] collect;
    reg  [2:0]  last_code;
    reg  [23:0] event_counts;
    reg         last_error;

    wire        receiving;
    wire        stop_all;
    wire        sample_fault;
    wire        fault;
    wire        leave;
    wire [7:0]  fault_code;
    wire        fill_hit;
    wire        listening;
    wire        tested;
    wire        detect;
    wire        half_done;
    wire        searching;
    wire        matched;
    wire        timed_out;
    wire        in_data;
    wire        template_late;
    wire        cut_short;
    wire        decision;
    wire        flush;
    wire        last_decision;
    wire        frame_done;
    wire        relisten;
    wire        raise;
    wire [7:0]  raise_code;
    wire        dump_active;
    wire        use0;
    wire        use1;
    wire        other_used;
    wire        restart_half;
    wire        dump_every;
    wire        dump_detected;
    wire [3:0]  slot;
    wire [4:0]  slot_plus;
    wire [31:0] pair;
    wire [31:0] merged;
    wire [10:0] s0_low;
    wire [10:0] sym_low;
    wire [9:0]  sym_chunk;
    wire [9:0]  sym_chunk_next;
    wire [10:0] ts_low;
    wire [11:0] d0_low;
    wire [10:0] ts_high;
    wire [11:0] d0_high;
    wire [5:0]  offset_part;
    wire [15:0] decided_plus;
    wire [7:0]  lost_counted;
    wire [7:0]  lost_counted_plus;
    wire [7:0]  event_lost;

    // conditions of the cycle
    assign receiving = (state == LISTEN) | (state == SEARCH) | (state == DATA);
    assign stop_all = ~rx_enable & (state != IDLE);
    assign sample_fault = sample_reset_event | lost_event | gap;
    assign fault = rx_enable & receiving & sample_fault;
    assign leave = stop_all | fault;
    assign fault_code = sample_reset_event ? EVENT_RESET : (lost_event ? EVENT_LOST : EVENT_GAP);

    assign fill_hit = rx_enable & (state == FILL) & grp_valid & ~sample_fault & (fill_count == 7'd120);

    assign listening = ~leave & (state == LISTEN);
    assign tested = listening & le_active & le_done;
    assign detect = tested & le_detected;
    assign half_done = listening & acc_done & ~detect;

    assign searching = ~leave & (state == SEARCH);
    assign matched = searching & sfd_match;
    assign timed_out = searching & sfd_timed_out & ~sfd_match;

    assign in_data = ~leave & (state == DATA);
    assign template_late = in_data & zs_lead & ~build_done & ~finishing;

    // A window that reached the despreader too late stops it, so the frame
    // ends there and its event counts the symbols decided until then.
    assign cut_short = in_data & late_error & ~finishing & ~template_late;

    assign decision = in_data & sym_valid & ~finishing & ~template_late;
    assign last_decision = decision & (decided == last_count);
    assign frame_done = in_data & finishing & ~data_req;

    assign relisten = timed_out | template_late | frame_done;
    assign raise = fault | relisten;
    assign raise_code = fault ? fault_code : (timed_out ? EVENT_TIMEOUT : (template_late ? EVENT_TEMPLATE : EVENT_FRAME));

    // halves held by a reader
    assign dump_active = dump_busy | dump_start;
    assign use0 = (le_active & ~le_half) | (build_active & ~build_half) | (dump_active & ~dump_half);
    assign use1 = (le_active & le_half) | (build_active & build_half) | (dump_active & dump_half);
    assign other_used = acc_done_half ? use0 : use1;
    assign restart_half = (acc_half ? use1 : use0) ? ~acc_half : acc_half;

    assign dump_every = tested & dump_every_half & ~dump_active;
    assign dump_detected = dump_pending & build_active & build_done & ~build_start & ~dump_active;

    // reception state
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            fill_count <= 7'd0;
        end else if (stop_all) begin
            state <= IDLE;
        end else if (fault) begin
            state <= FILL;
            fill_count <= 7'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (rx_enable) begin
                        state <= FILL;
                        fill_count <= 7'd0;
                    end
                end
                FILL: begin
                    if (sample_fault) begin
                        fill_count <= 7'd0;
                    end else if (fill_hit) begin
                        state <= LISTEN;
                    end else if (grp_valid) begin
                        fill_count <= fill_count + 7'd1;
                    end
                end
                LISTEN: begin
                    if (detect) begin
                        state <= SEARCH;
                    end
                end
                SEARCH: begin
                    if (matched) begin
                        state <= DATA;
                    end else if (timed_out) begin
                        state <= LISTEN;
                    end
                end
                DATA: begin
                    if (relisten) begin
                        state <= LISTEN;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // The first output counted is that of the 121st shift, three cycles
    // after it, so that a filter output still in flight is not counted.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            launch <= 2'b00;
            count_start <= 1'b0;
            count_stop <= 1'b0;
        end else begin
            launch <= leave ? 2'b00 : {launch[0], fill_hit};
            count_start <= launch[1] & listening;
            count_stop <= leave;
        end
    end

    // Every 40-bit sum is formed ten bits a cycle, the carry or borrow of
    // each chunk moving to the next on the following cycle. The start index
    // changes once a symbol, and the first group 0 after the fill comes
    // four cycles after it, so the last chunk always lands before it is read.
    assign s0_low = {1'b0, grp_index[9:0]} - 11'd480;
    assign sym_low = {1'b0, sym_next[9:0]} + 11'd496;
    assign sym_chunk = sym_phase[0] ? sym_next[19:10] : (sym_phase[1] ? sym_next[29:20] : sym_next[39:30]);
    assign sym_chunk_next = sym_chunk + {{8{sym_adjust[1]}}, sym_adjust};

    // sample indices
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage0_index <= 40'd0;
            sym_next <= 40'd0;
            sym_adjust <= 2'd0;
            sym_phase <= 3'd0;
            sym_begin <= 40'd0;
            sym_start <= 40'd0;
        end else begin
            if (grp_valid) begin
                stage0_index <= grp_index;
            end

            // The delimiter match comes two cycles after the judged filter
            // output, so the start index that the timestamp reads is held a
            // cycle behind the bin count.
            sym_start <= sym_begin;

            sym_phase <= {sym_phase[1:0], 1'b0};
            if (sym_phase[0]) begin
                sym_next[19:10] <= sym_chunk_next;
            end
            if (sym_phase[1]) begin
                sym_next[29:20] <= sym_chunk_next;
            end
            if (sym_phase[2]) begin
                sym_next[39:30] <= sym_chunk_next;
            end
            if (sym_phase[2]) begin
                sym_adjust <= 2'd0;
            end else if (sym_adjust == 2'b01) begin
                sym_adjust <= {1'b0, &sym_chunk};
            end else if (sym_adjust == 2'b11) begin
                sym_adjust <= {2{~|sym_chunk}};
            end

            if (fill_hit) begin
                sym_next <= {grp_index[39:10], s0_low[9:0]};
                sym_adjust <= {2{s0_low[10]}};
                sym_phase <= 3'b001;
            end else if (bin_valid & (bin_group == 7'd0)) begin
                sym_begin <= sym_next;
                sym_next[9:0] <= sym_low[9:0];
                sym_adjust <= {1'b0, sym_low[10]};
                sym_phase <= 3'b001;
            end
        end
    end

    // accumulation halves and the leading edge
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_start <= 1'b0;
            acc_half <= 1'b0;
            acc_abort <= 1'b0;
            le_start <= 1'b0;
            le_half <= 1'b0;
            le_active <= 1'b0;
        end else begin
            acc_start <= 1'b0;
            acc_abort <= leave | detect;
            le_start <= 1'b0;

            if ((launch[1] & listening) | relisten) begin
                acc_start <= 1'b1;
                acc_half <= restart_half;
            end else if (half_done & other_used) begin
                acc_start <= 1'b1;
                acc_half <= acc_done_half;
            end else if (half_done) begin
                acc_start <= 1'b1;
                acc_half <= ~acc_done_half;
                le_start <= 1'b1;
                le_half <= acc_done_half;
            end

            if (half_done & ~other_used) begin
                le_active <= 1'b1;
            end else if (leave | le_done) begin
                le_active <= 1'b0;
            end
        end
    end

    // delimiter search and template build
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sfd_start <= 1'b0;
            build_start <= 1'b0;
            build_half <= 1'b0;
            build_active <= 1'b0;
            unit_abort <= 1'b0;
        end else begin
            sfd_start <= detect;
            build_start <= detect;
            unit_abort <= leave | timed_out | template_late;

            if (detect) begin
                build_half <= le_half;
            end

            if (detect) begin
                build_active <= 1'b1;
            end else if (leave | timed_out | template_late | (build_done & ~build_start)) begin
                build_active <= 1'b0;
            end
        end
    end

    // CIR dumps
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dump_start <= 1'b0;
            dump_half <= 1'b0;
            dump_abort <= 1'b0;
            dump_pending <= 1'b0;
        end else begin
            dump_start <= dump_every | dump_detected;
            dump_abort <= stop_all;

            if (dump_every) begin
                dump_half <= le_half;
            end else if (dump_detected) begin
                dump_half <= build_half;
            end

            if (detect) begin
                dump_pending <= dump_on_detect & ~dump_every;
            end else if (leave | timed_out | template_late | (build_active & build_done & ~build_start)) begin
                dump_pending <= 1'b0;
            end
        end
    end

    // Timestamp, report and data start, ten bits a cycle from the match on.
    // The start index's upper bits are held from the match, because the next
    // symbol can begin before the last chunk.
    assign ts_low = {1'b0, sym_start[9:0]} + {2'd0, le_fp_bin};
    assign d0_low = {2'd0, sym_start[9:0]} + {3'd0, le_fp_bin} + {2'd0, data_offset[9:0]};
    assign offset_part = ts_phase[0] ? data_offset[15:10] : 6'd0;
    assign ts_high = {1'b0, ts_base[9:0]} + {10'd0, ts_carry};
    assign d0_high = {2'd0, ts_base[9:0]} + {6'd0, offset_part} + {10'd0, d0_carry};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ts <= 40'd0;
            ts_ready <= 1'b0;
            ts_phase <= 3'd0;
            ts_base <= 30'd0;
            ts_carry <= 1'b0;
            d0_carry <= 2'd0;
            d0_index <= 40'd0;
            report_req <= 1'b0;
            data_start <= 1'b0;
        end else begin
            ts_phase <= {ts_phase[1:0], matched};
            ts_ready <= ts_phase[2];
            report_req <= ts_ready;
            data_start <= ts_ready & in_data & ~finishing;
            ts_base <= {10'd0, ts_base[29:10]};

            if (matched) begin
                ts_base <= sym_start[39:10];
                ts[9:0] <= ts_low[9:0];
                ts_carry <= ts_low[10];
                d0_index[9:0] <= d0_low[9:0];
                d0_carry <= d0_low[11:10];
            end
            if (ts_phase[0]) begin
                ts[19:10] <= ts_high[9:0];
                ts_carry <= ts_high[10];
                d0_index[19:10] <= d0_high[9:0];
                d0_carry <= d0_high[11:10];
            end
            if (ts_phase[1]) begin
                ts[29:20] <= ts_high[9:0];
                ts_carry <= ts_high[10];
                d0_index[29:20] <= d0_high[9:0];
                d0_carry <= d0_high[11:10];
            end
            if (ts_phase[2]) begin
                ts[39:30] <= ts_high[9:0];
                d0_index[39:30] <= d0_high[9:0];
            end
        end
    end

    // An event raised after the match is held in the output buffer until the
    // report has been requested, so that the frame's report goes out first.
    assign report_due = (|ts_phase) | ts_ready | report_req;

    // the leading-edge results hold until its next start, which waits for the frame's end
    assign report_word0 = ts[31:0];
    assign report_word1 = {ts[39:32], 15'd0, le_fp_bin};
    assign report_word2 = {6'd0, le_peak_bin, le_peak};
    assign report_word3 = {15'd0, le_noise};

    // data symbols, sixteen to a word
    assign slot = decided[3:0];
    assign slot_plus = {1'b0, slot} + 5'd1;
    assign decided_plus = decided + 16'd1;
    assign pair = {30'd0, sym_pol, sym_pos};
    assign merged = collect | (pair << {slot, 1'b0});
    assign flush = decision ? ((slot == 4'd15) | last_decision | cut_short) : (cut_short & (slot != 4'd0));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            finishing <= 1'b0;
            decided <= 16'd0;
            frame_lost <= 8'd0;
            last_count <= 16'd0;
            lost_plus <= 8'd1;
            lost_full <= 1'b0;
            lost_seen <= 1'b0;
            data_owed <= 1'b0;
            collect <= 32'd0;
            data_req <= 1'b0;
            data_count <= 5'd0;
            data_word <= 32'd0;
        end else begin
            if (matched) begin
                finishing <= data_symbols == 16'd0;
            end else if (last_decision | cut_short) begin
                finishing <= 1'b1;
            end else if (leave | frame_done) begin
                finishing <= 1'b0;
            end

            // the last symbol's count is kept ready for the compare
            last_count <= data_symbols - 16'd1;

            if (detect | raise | stop_all) begin
                decided <= 16'd0;
                collect <= 32'd0;
            end else if (decision) begin
                decided <= decided_plus;
                collect <= flush ? 32'd0 : merged;
            end

            // A lost data packet is counted a cycle later, and an event in
            // that cycle takes the count with it. The increment and the full
            // flag move with the count, so that packets lost in consecutive
            // cycles count one each.
            lost_seen <= data_lost & ~(detect | raise | stop_all) & ~data_owed;

            // A data packet still waiting when its reception ends is no
            // longer counted here. The output buffer adds its loss to the
            // event it holds, and a stopped reception has no event.
            if (flush) begin
                data_owed <= 1'b0;
            end else if ((raise | stop_all) & data_req & ~data_ack) begin
                data_owed <= 1'b1;
            end else if (data_ack) begin
                data_owed <= 1'b0;
            end
            if (detect | raise | stop_all) begin
                frame_lost <= 8'd0;
                lost_plus <= 8'd1;
                lost_full <= 1'b0;
            end else if (lost_seen & ~lost_full) begin
                frame_lost <= lost_plus;
                lost_plus <= lost_plus + 8'd1;
                lost_full <= lost_plus == 8'hff;
            end

            if (flush) begin
                data_req <= 1'b1;
                data_count <= decision ? slot_plus : {1'b0, slot};
                data_word <= collect | ({32{decision}} & (pair << {slot, 1'b0}));
            end else if (data_ack) begin
                data_req <= 1'b0;
            end
        end
    end

    // the event's count, with a packet lost in the cycle of the event
    assign lost_counted = (lost_seen & ~lost_full) ? lost_plus : frame_lost;
    assign lost_counted_plus = (lost_counted == 8'hff) ? 8'hff : lost_counted + 8'd1;
    assign event_lost = (data_lost & ~data_owed) ? lost_counted_plus : lost_counted;

    // Event codes run from 1 to 6, so only their low three bits are stored,
    // once for the event packet and the status register alike. The event is
    // held until the output buffer takes it, which is before the next raise.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_req <= 1'b0;
            last_code <= 3'd0;
            event_counts <= 24'd0;
            last_error <= 1'b0;
        end else begin
            if (raise) begin
                event_req <= 1'b1;
                last_code <= raise_code[2:0];
                event_counts <= {event_lost, decided};
            end else if (event_ack) begin
                event_req <= 1'b0;
            end

            if (raise) begin
                last_error <= raise_code != EVENT_FRAME;
            end else if (detect | ((state == IDLE) & rx_enable)) begin
                last_error <= 1'b0;
            end
        end
    end

    assign event_code = {5'd0, last_code};
    assign last_event = {5'd0, last_code};
    assign event_word = {8'd0, event_counts};
    assign status = {last_error, lost_flag, state};

    // A time-sync mark goes to the output buffer in its own cycle, and only
    // one that the buffer did not take there is held here until the next mark.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            time_req <= 1'b0;
        end else begin
            time_req <= (sync_valid | time_req) & ~time_ack;
        end
    end

    assign time_word0 = sync_index[31:0];
    assign time_word1 = {24'd0, sync_index[39:32]};

endmodule
