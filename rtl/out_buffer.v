module out_buffer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire        data_req,
    input  wire [4:0]  data_count,
    input  wire [31:0] data_word,
    output wire        data_ack,
    output wire        data_lost,
    input  wire        report_req,
    input  wire [31:0] report_word0,
    input  wire [31:0] report_word1,
    input  wire [31:0] report_word2,
    input  wire [31:0] report_word3,
    output wire        report_ack,
    input  wire        event_req,
    input  wire        event_hold,
    input  wire [7:0]  event_code,
    input  wire [31:0] event_word,
    output wire        event_ack,
    input  wire        time_req,
    input  wire        time_mark,
    input  wire [31:0] time_word0,
    input  wire [31:0] time_word1,
    output wire        time_ack,
    input  wire        reply_req,
    input  wire [7:0]  reply_addr,
    input  wire [31:0] reply_word,
    output wire        reply_ack,
    input  wire        seg_req,
    input  wire [1:0]  seg_index,
    output reg         seg_grant,
    input  wire        seg_valid,
    input  wire [31:0] seg_word,
    input  wire        seg_abort,
    output wire        seg_cancel,
    output reg         seg_pause,
    input  wire        seg_drained,
    output reg         dropped,
    input  wire        host_clk,
    input  wire        host_rst_n,
    output reg         word_valid,
    output wire [31:0] word_data,
    input  wire        word_ready,
    input  wire        tx_busy,
    output wire        tx_clear,
    output reg         irq
);

    localparam IDLE = 2'd0;
    localparam WRITE = 2'd1;
    localparam STREAM = 2'd2;

    localparam KIND_DATA = 3'd0;
    localparam KIND_REPORT = 3'd1;
    localparam KIND_EVENT = 3'd2;
    localparam KIND_TIME = 3'd3;
    localparam KIND_REPLY = 3'd4;
    localparam KIND_SEGMENT = 3'd5;

    wire        host_clear;
    wire        core_open;
    wire        core_clear;
    wire        host_open;
    wire        writer_open;
    wire        idle;
    wire [9:0]  used;
    wire        fits_2;
    wire        fits_3;
    wire        fits_5;
    wire        fits_125;
    wire        writing;
    wire        word_last;
    wire        streaming;
    wire        quiet;
    wire        free;
    wire        seg_write;
    wire        stream_last;
    wire        in_segment;
    wire [8:0]  seg_addr;
    wire        abandon;
    wire        room_wait;
    wire        report_free;
    wire        event_free;
    wire        event_drop;
    wire        time_lost;
    wire        time_ask;
    wire        time_pop;
    wire        time_free;
    wire        time_drop;
    wire        time_slot;
    wire        report_take;
    wire        event_take;
    wire        time_take;
    wire [1:0]  drop_count;
    wire [2:0]  drop_total;
    wire [2:0]  drop_rest;
    wire [7:0]  event_lost;
    wire [9:0]  publish_next;
    wire [9:0]  publish_code;
    wire [9:0]  read_code;
    wire [9:0]  read_gray_core;
    wire [9:0]  read_gray_bin;
    wire [9:0]  publish_gray_host;
    wire [9:0]  publish_gray_bin;
    wire [9:0]  read_next;
    wire [31:0] out0_data;
    wire [31:0] out1_data;
    wire        flush;
    wire        read_open;
    wire        issue;
    wire        port_rst_n;
    wire        write_en;
    wire [8:0]  write_addr;
    wire [31:0] write_data;
    wire        report_clk;
    wire        event_clk;
    wire        time_clk_0;
    wire        time_clk_1;
    wire        start;
    wire        lose_data;

    reg         pick;
    reg         pick_lost;
    reg         pick_short;
    reg  [2:0]  start_kind;
    reg  [31:0] word;
    reg  [2:0]  last_index;

    reg         report_full;
    reg  [31:0] report_store0;
    reg  [7:0]  report_store1_high;
    reg  [8:0]  report_store1_low;
    reg  [25:0] report_store2;
    reg  [16:0] report_store3;
    reg         event_full;
    reg  [2:0]  event_code_store;
    reg  [23:0] event_store;
    reg         event_owed;
    reg         event_late;
    reg  [1:0]  time_count;
    reg         time_head;
    reg  [31:0] time_low_0;
    reg  [7:0]  time_high_0;
    reg  [31:0] time_low_1;
    reg  [7:0]  time_high_1;
    reg  [1:0]  drop_backlog;

    reg  [1:0]  state;
    reg  [2:0]  kind;
    reg  [2:0]  word_index;
    reg  [6:0]  stream_count;
    reg         segment_open;
    reg         behind;
    reg         abandoned;
    reg  [9:0]  write_ptr;
    reg  [9:0]  packet_start;
    reg  [9:0]  commit;
    reg  [9:0]  publish;
    reg  [8:0]  publish_gray;
    reg         write_last;
    reg  [9:0]  read_view;

    reg  [9:0]  publish_view;
    reg  [1:0]  open_delay;
    reg         core_hold;
    reg  [9:0]  read_bin;
    reg  [8:0]  read_gray;
    reg         fetch_issued;
    reg         fetch_ready;
    reg         word_bank;

    // a core reset clears the host half, a host reset the core half
    reset_bridge u_core_bridge (
        .far_clk(host_clk),
        .far_rst_n(host_rst_n),
        .near_rst_n(rst_n),
        .near_clk(clk),
        .test_mode(test_mode),
        .far_clear(host_clear),
        .near_open(core_open)
    );

    reset_bridge u_host_bridge (
        .far_clk(clk),
        .far_rst_n(rst_n),
        .near_rst_n(host_rst_n),
        .near_clk(host_clk),
        .test_mode(test_mode),
        .far_clear(core_clear),
        .near_open(host_open)
    );

    // Waiting stores: one report, one event and two time-sync packets, each
    // released by its packet's last word. A request is dropped while a packet
    // of its kind waits for room, and a report request that finds its store
    // full is dropped as well. An event waits in reception control until the
    // slot takes it. A time-sync mark asks in its own cycle, and one that
    // finds both stores full waits in reception control's request register,
    // which holds the index until the next mark and so serves as a third
    // store.
    //
    // Depths. Reports come once a frame, thousands of cycles apart. Two
    // events can come one cycle apart (a frame's end, then a fault while
    // listening), and the next one a fill of 121 groups later. Time-sync
    // packets go first whenever they fit, so the first of a run waits only
    // for the packet being written in its mark's cycle, or for a segment's
    // drain of six cycles from the pause, and one idle cycle if the segment
    // is then removed. It frees its store at most ten cycles after its mark.
    // Marks k edges apart are at least 4k-1 sample words apart and the core
    // takes at most one word a cycle, so the fourth mark comes at least 11
    // cycles after the first, after the third request has been taken. Each
    // later packet takes four cycles and mark k+3 comes at least 4k+11
    // cycles after the first, so every request is taken before the next
    // mark replaces it, at either clock.

    assign report_ack = report_req;
    assign event_ack = event_take | event_drop;
    assign time_ack = time_take | time_drop;

    assign report_free = ~report_full | (word_last & (kind == KIND_REPORT));
    assign event_free = ~event_full | (word_last & (kind == KIND_EVENT));
    assign event_drop = event_req & ~event_free & ~event_hold & room_wait;

    // A new mark replaces the index of a request still waiting upstream, so
    // that request is counted as lost. The new one asks in its own cycle and
    // is dropped for want of room only from the next cycle on, so that one
    // cycle never counts two time-sync losses.
    assign time_lost = time_req & time_mark;
    assign time_ask = time_req | time_mark;
    assign time_pop = word_last & (kind == KIND_TIME);
    assign time_free = (time_count != 2'd2) | time_pop;
    assign time_drop = time_ask & ~time_lost & (time_count != 2'd0) & room_wait;
    assign report_take = report_ack & report_free;
    assign event_take = event_req & event_free;
    assign time_take = time_ask & time_free & ~time_drop;

    // count 0 or 1 writes behind the head, count 2 only into the head being released
    assign time_slot = time_head ^ time_count[0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            report_full <= 1'b0;
            event_full <= 1'b0;
            time_count <= 2'd0;
            time_head <= 1'b0;
        end else begin
            report_full <= report_take | (report_full & ~report_free);
            event_full <= event_take | (event_full & ~event_free);
            time_count <= time_count + {1'b0, time_take} - {1'b0, time_pop};
            if (time_pop) begin
                time_head <= ~time_head;
            end
        end
    end

    // A data packet that was waiting when the stored event was taken is
    // written or lost before the event, because data goes ahead of events.
    // Its loss belongs to the event's frame and is added to the event's count.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_owed <= 1'b0;
            event_late <= 1'b0;
        end else if (event_take) begin
            event_owed <= data_req & ~data_ack;
            event_late <= lose_data;
        end else begin
            if (data_ack) begin
                event_owed <= 1'b0;
            end
            if (event_owed & lose_data) begin
                event_late <= 1'b1;
            end
        end
    end

    assign event_lost = (event_late & ~&event_store[23:16]) ? event_store[23:16] + 8'd1 : event_store[23:16];

    // drops in one cycle are passed on one pulse a cycle, and a lost time-sync
    // request never comes with a time-sync drop
    assign drop_count = {1'b0, report_ack & ~report_free} + {1'b0, event_drop} + {1'b0, time_drop | time_lost};
    assign drop_total = {1'b0, drop_backlog} + {1'b0, drop_count};
    assign drop_rest = drop_total - {2'd0, drop_total != 3'd0};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_backlog <= 2'd0;
            dropped <= 1'b0;
        end else begin
            dropped <= drop_total != 3'd0;
            drop_backlog <= drop_rest[1:0];
        end
    end

    // slot clock gates
    clock_gate u_report_gate (
        .clk(clk),
        .enable(report_take),
        .scan_en(scan_en),
        .gated_clk(report_clk)
    );

    clock_gate u_event_gate (
        .clk(clk),
        .enable(event_take),
        .scan_en(scan_en),
        .gated_clk(event_clk)
    );

    clock_gate u_time_gate_0 (
        .clk(clk),
        .enable(time_take & ~time_slot),
        .scan_en(scan_en),
        .gated_clk(time_clk_0)
    );

    clock_gate u_time_gate_1 (
        .clk(clk),
        .enable(time_take & time_slot),
        .scan_en(scan_en),
        .gated_clk(time_clk_1)
    );

    // Only the fields that the control unit can set are stored, and the
    // packet words put its constant zeros back.
    always @(posedge report_clk) begin
        report_store0 <= report_word0;
        report_store1_high <= report_word1[31:24];
        report_store1_low <= report_word1[8:0];
        report_store2 <= report_word2[25:0];
        report_store3 <= report_word3[16:0];
    end

    always @(posedge event_clk) begin
        event_code_store <= event_code[2:0];
        event_store <= event_word[23:0];
    end

    always @(posedge time_clk_0) begin
        time_low_0 <= time_word0;
        time_high_0 <= time_word1[7:0];
    end

    always @(posedge time_clk_1) begin
        time_low_1 <= time_word0;
        time_high_1 <= time_word1[7:0];
    end

    // room against the read pointer seen from the host
    assign writer_open = core_open & ~core_clear;
    assign idle = state == IDLE;
    assign used = write_ptr - read_view;
    assign fits_2 = used <= 10'd510;
    assign fits_3 = used <= 10'd509;
    assign fits_5 = used <= 10'd507;
    assign fits_125 = used <= 10'd387;

    // packet choice: a time-sync packet goes first when it fits, a data packet
    // without room is lost, the others wait
    always @(*) begin
        pick = 1'b0;
        pick_lost = 1'b0;
        pick_short = 1'b0;
        start_kind = KIND_DATA;
        if (writer_open) begin
            if ((time_count != 2'd0) & fits_3) begin
                pick = 1'b1;
                start_kind = KIND_TIME;
            end else if (data_req) begin
                pick = fits_2;
                pick_lost = ~fits_2;
            end else if (time_count != 2'd0) begin
                pick_short = 1'b1;
                start_kind = KIND_TIME;
            end else if (report_full) begin
                pick = fits_5;
                pick_short = ~fits_5;
                start_kind = KIND_REPORT;
            end else if (event_full & ~event_hold) begin
                pick = fits_2;
                pick_short = ~fits_2;
                start_kind = KIND_EVENT;
            end else if (reply_req) begin
                pick = fits_2;
                pick_short = ~fits_2;
                start_kind = KIND_REPLY;
            end else if (seg_req & ~in_segment & ~seg_abort) begin
                pick = fits_125;
                pick_short = ~fits_125;
                start_kind = KIND_SEGMENT;
            end
        end
    end

    // While a segment streams, a packet is started once the paused dump has
    // drained, and the words of an abandoned segment are filled in between.
    assign quiet = abandoned | (seg_pause & seg_drained);
    assign free = idle | ((state == STREAM) & quiet);
    assign start = free & pick;
    assign lose_data = (idle | (state == STREAM)) & pick_lost;
    assign room_wait = (idle | (state == STREAM)) & pick_short;

    // packet words
    always @(*) begin
        case (kind)
            KIND_DATA: begin
                last_index = 3'd1;
                word = (word_index == 3'd0) ? {8'h11, 3'd0, data_count, 16'd1} : data_word;
            end
            KIND_REPORT: begin
                last_index = 3'd4;
                case (word_index)
                    3'd0: word = {8'h10, 8'h00, 16'd4};
                    3'd1: word = report_store0;
                    3'd2: word = {report_store1_high, 15'd0, report_store1_low};
                    3'd3: word = {6'd0, report_store2};
                    default: word = {15'd0, report_store3};
                endcase
            end
            KIND_EVENT: begin
                last_index = 3'd1;
                word = (word_index == 3'd0) ? {8'h15, 5'd0, event_code_store, 16'd1} : {8'd0, event_lost, event_store[15:0]};
            end
            KIND_TIME: begin
                last_index = 3'd2;
                case (word_index)
                    3'd0: word = {8'h14, 8'h00, 16'd2};
                    3'd1: word = time_head ? time_low_1 : time_low_0;
                    default: word = {24'd0, time_head ? time_high_1 : time_high_0};
                endcase
            end
            KIND_REPLY: begin
                last_index = 3'd1;
                word = (word_index == 3'd0) ? {8'h13, reply_addr, 16'd1} : reply_word;
            end
            default: begin
                last_index = 3'd0;
                word = {8'h12, 6'd0, seg_index, 16'd124};
            end
        endcase
    end

    assign writing = state == WRITE;
    assign word_last = writing & (word_index == last_index);
    assign streaming = state == STREAM;
    assign seg_write = streaming & (abandoned ? ~start : seg_valid);
    assign stream_last = seg_write & (stream_count == 7'd123);
    assign in_segment = segment_open | (writing & (kind == KIND_SEGMENT));

    // the start point holds the header's address while the segment is open
    assign seg_addr = packet_start[8:0] + {2'd0, stream_count} + 9'd1;

    // an abandoned segment is removed when nothing was written behind it
    assign abandon = seg_abort & in_segment & ~behind;

    assign data_ack = lose_data | (word_last & (kind == KIND_DATA));
    assign data_lost = lose_data;
    assign reply_ack = (word_last & (kind == KIND_REPLY)) | (core_clear & reply_req);
    assign seg_cancel = core_clear;

    // writer
    // Kind, start point and word index are loaded in every idle cycle, which
    // keeps them off the start decision. They are read only once a packet runs.
    // A segment's header is written at the write pointer, which then moves
    // past the room of the whole segment, and the segment's words follow the
    // header. Packets started while it streams go behind it and are committed
    // with its last word.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            kind <= KIND_DATA;
            word_index <= 3'd0;
            stream_count <= 7'd0;
            segment_open <= 1'b0;
            behind <= 1'b0;
            abandoned <= 1'b0;
            write_ptr <= 10'd0;
            packet_start <= 10'd0;
            write_last <= 1'b0;
            seg_grant <= 1'b0;
        end else if (core_clear) begin
            state <= IDLE;
            segment_open <= 1'b0;
            behind <= 1'b0;
            abandoned <= 1'b0;
            write_ptr <= 10'd0;
            write_last <= 1'b0;
            seg_grant <= 1'b0;
        end else begin
            write_last <= 1'b0;
            seg_grant <= 1'b0;

            if (seg_abort & segment_open & behind) begin
                abandoned <= 1'b1;
            end

            if (idle) begin
                kind <= start_kind;
                word_index <= 3'd0;
                packet_start <= write_ptr;
                if (start) begin
                    state <= WRITE;
                    seg_grant <= start_kind == KIND_SEGMENT;
                end
            end else if (abandon) begin
                state <= IDLE;
                write_ptr <= packet_start;
                segment_open <= 1'b0;
            end else if (writing) begin
                word_index <= word_index + 3'd1;
                if (kind == KIND_SEGMENT) begin
                    state <= STREAM;
                    write_ptr <= write_ptr + 10'd125;
                    stream_count <= 7'd0;
                    segment_open <= 1'b1;
                end else begin
                    write_ptr <= write_ptr + 10'd1;
                    if (word_last) begin
                        state <= segment_open ? STREAM : IDLE;
                        write_last <= ~segment_open;
                    end
                end
            end else begin
                kind <= start_kind;
                word_index <= 3'd0;
                if (start) begin
                    state <= WRITE;
                    behind <= 1'b1;
                end
                if (seg_write) begin
                    stream_count <= stream_count + 7'd1;
                end
                if (stream_last) begin
                    state <= IDLE;
                    segment_open <= 1'b0;
                    behind <= 1'b0;
                    abandoned <= 1'b0;
                    write_last <= 1'b1;
                end
            end
        end
    end

    // The dump stops reading from a packet's request until its last word
    // behind the segment, which bounds the drain that a waiting packet sees.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seg_pause <= 1'b0;
        end else if (core_clear) begin
            seg_pause <= 1'b0;
        end else begin
            seg_pause <= in_segment & ~abandoned & (pick | report_req | event_req | time_ask | (writing & ~word_last));
        end
    end

    // words to the memory in the cycle they are chosen
    assign write_en = ~core_clear & ~abandon & (writing | seg_write);
    assign write_addr = writing ? write_ptr[8:0] : seg_addr;
    assign write_data = writing ? word : (abandoned ? 32'h00000000 : seg_word);

    // the commit point moves a cycle after the last word reaches the memory, and the
    // published copy follows it one word a cycle so that its gray code never
    // changes in more than one bit
    assign publish_next = publish + 10'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            commit <= 10'd0;
            publish <= 10'd0;
            publish_gray <= 9'd0;
        end else if (core_clear) begin
            commit <= 10'd0;
            publish <= 10'd0;
            publish_gray <= 9'd0;
        end else begin
            if (write_last) begin
                commit <= write_ptr;
            end
            if (publish != commit) begin
                publish <= publish_next;
                publish_gray <= publish_next[8:0] ^ publish_next[9:1];
            end
        end
    end

    // read pointer from the host, whose gray top bit is the binary one
    genvar bit_index;

    assign read_code = {read_bin[9], read_gray};
    generate
        for (bit_index = 0; bit_index < 10; bit_index = bit_index + 1) begin : g_read_sync
            sync_2ff u_sync (
                .clk(clk),
                .rst_n(rst_n),
                .d(read_code[bit_index]),
                .q(read_gray_core[bit_index])
            );
        end
    endgenerate

    assign read_gray_bin[9] = read_gray_core[9];

    generate
        for (bit_index = 0; bit_index < 9; bit_index = bit_index + 1) begin : g_read_bin
            assign read_gray_bin[bit_index] = read_gray_bin[bit_index + 1] ^ read_gray_core[bit_index];
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_view <= 10'd0;
        end else begin
            read_view <= read_gray_bin;
        end
    end

    // words 0 to 255 and 256 to 511
    sram_2p_256x32 u_out0 (
        .wr_clk(clk),
        .wr_scan_en(scan_en),
        .wr_en(write_en & ~write_addr[8]),
        .wr_addr(write_addr[7:0]),
        .wr_data(write_data),
        .rd_clk(host_clk),
        .rd_scan_en(scan_en),
        .rd_en(issue & ~read_bin[8]),
        .rd_addr(read_bin[7:0]),
        .rd_data(out0_data)
    );

    sram_2p_256x32 u_out1 (
        .wr_clk(clk),
        .wr_scan_en(scan_en),
        .wr_en(write_en & write_addr[8]),
        .wr_addr(write_addr[7:0]),
        .wr_data(write_data),
        .rd_clk(host_clk),
        .rd_scan_en(scan_en),
        .rd_en(issue & read_bin[8]),
        .rd_addr(read_bin[7:0]),
        .rd_data(out1_data)
    );

    // published pointer in the host domain, whose gray top bit is the binary one
    assign publish_code = {publish[9], publish_gray};

    generate
        for (bit_index = 0; bit_index < 10; bit_index = bit_index + 1) begin : g_publish_sync
            sync_2ff u_sync (
                .clk(host_clk),
                .rst_n(host_rst_n),
                .d(publish_code[bit_index]),
                .q(publish_gray_host[bit_index])
            );
        end
    endgenerate

    assign publish_gray_bin[9] = publish_gray_host[9];

    generate
        for (bit_index = 0; bit_index < 9; bit_index = bit_index + 1) begin : g_publish_bin
            assign publish_gray_bin[bit_index] = publish_gray_bin[bit_index + 1] ^ publish_gray_host[bit_index];
        end
    endgenerate

    // the pointer is registered once more than the clear is synchronized, and
    // the opening twice more than the pointer, so that a pointer sampled in
    // the middle of its reset jump is never used
    always @(posedge host_clk or negedge host_rst_n) begin
        if (!host_rst_n) begin
            publish_view <= 10'd0;
            open_delay <= 2'b00;
        end else begin
            publish_view <= publish_gray_bin;
            open_delay <= {open_delay[0], host_open};
        end
    end

    // set at once by a core reset and cleared only once the host half has
    // been cleared, so that nothing is offered even if the host clock was stopped
    always @(posedge host_clk or negedge rst_n) begin
        if (!rst_n) begin
            core_hold <= 1'b1;
        end else if (host_clear | test_mode) begin
            core_hold <= 1'b0;
        end
    end

    assign flush = host_clear | core_hold;
    assign tx_clear = flush;

    // host read half, one word fetched at a time
    assign read_open = open_delay[1] & ~flush;
    assign issue = read_open & ~word_valid & ~fetch_issued & ~fetch_ready & (read_bin != publish_view);
    assign read_next = read_bin + 10'd1;

    always @(posedge host_clk or negedge host_rst_n) begin
        if (!host_rst_n) begin
            read_bin <= 10'd0;
            read_gray <= 9'd0;
            fetch_issued <= 1'b0;
            fetch_ready <= 1'b0;
            word_valid <= 1'b0;
            word_bank <= 1'b0;
        end else if (flush) begin
            read_bin <= 10'd0;
            read_gray <= 9'd0;
            fetch_issued <= 1'b0;
            fetch_ready <= 1'b0;
            word_valid <= 1'b0;
        end else begin
            fetch_issued <= issue;
            fetch_ready <= fetch_issued;
            if (fetch_ready) begin
                read_bin <= read_next;
                read_gray <= read_next[8:0] ^ read_next[9:1];
                word_valid <= 1'b1;
                word_bank <= read_bin[8];
            end else if (word_ready) begin
                word_valid <= 1'b0;
            end
        end
    end

    // The word is taken from the read data registers. They hold it, as the
    // macro outputs do between reads, because no read is issued while it is
    // offered.
    assign word_data = word_bank ? out1_data : out0_data;

    // interrupt port
    assign port_rst_n = host_rst_n & rst_n;

    always @(posedge host_clk or negedge port_rst_n) begin
        if (!port_rst_n) begin
            irq <= 1'b0;
        end else begin
            irq <= read_open & ((read_bin != publish_view) | word_valid | tx_busy);
        end
    end

endmodule
