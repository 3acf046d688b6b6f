module sample_fifo (
    input  wire        wr_clk,
    input  wire        wr_rst_n,
    input  wire [31:0] wr_data,
    input  wire        wr_valid,
    input  wire        rd_clk,
    input  wire        rd_rst_n,
    input  wire        rd_pop,
    output wire [31:0] rd_data,
    output wire        rd_valid,
    input  wire        test_mode,
    input  wire        scan_en,
    output reg         lost_flag,
    output wire        lost_flag_core,
    output reg         lost_event,
    output reg         sample_reset_event
);

    // a core reset clears the write half, a sample reset the read half
    wire write_clear;
    wire read_released;
    wire read_clear;
    wire write_released;

    reset_bridge u_write_bridge (
        .far_clk(wr_clk),
        .far_rst_n(wr_rst_n),
        .near_rst_n(rd_rst_n),
        .near_clk(rd_clk),
        .test_mode(test_mode),
        .far_clear(write_clear),
        .near_open(read_released)
    );

    reset_bridge u_read_bridge (
        .far_clk(rd_clk),
        .far_rst_n(rd_rst_n),
        .near_rst_n(wr_rst_n),
        .near_clk(wr_clk),
        .test_mode(test_mode),
        .far_clear(read_clear),
        .near_open(write_released)
    );

    // the binary pointers keep their low bits, the top bit is the Gray one
    reg  [2:0] rd_ptr;
    reg  [3:0] rd_gray;

    // write half
    reg  [2:0] wr_ptr;
    reg  [3:0] wr_gray;
    reg        lost_toggle;
    wire [3:0] rd_gray_sync;
    wire       write_open;
    wire       full;
    wire       write;
    wire       lose;
    wire [3:0] wr_ptr_next;

    assign write_open = write_released & ~write_clear;
    assign full = (wr_gray == {~rd_gray_sync[3:2], rd_gray_sync[1:0]});
    assign write = wr_valid & write_open & ~full;
    assign lose = wr_valid & write_open & full;
    assign wr_ptr_next = {wr_gray[3], wr_ptr} + 4'd1;

    always @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            wr_ptr <= 3'd0;
            wr_gray <= 4'd0;
        end else if (write_clear) begin
            wr_ptr <= 3'd0;
            wr_gray <= 4'd0;
        end else if (write) begin
            wr_ptr <= wr_ptr_next[2:0];
            wr_gray <= wr_ptr_next ^ {1'b0, wr_ptr_next[3:1]};
        end
    end

    // A loss counts a cycle late and only while no clear has begun, because
    // a core reset moves rd_gray at once and its synchronizer may show a
    // false full one cycle before write_clear rises.
    reg  lose_seen;
    wire lost;

    always @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            lose_seen <= 1'b0;
        end else begin
            lose_seen <= lose;
        end
    end

    assign lost = lose_seen & ~write_clear;

    // sticky overflow flag, cleared only by the sample reset
    always @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            lost_flag <= 1'b0;
        end else if (lost) begin
            lost_flag <= 1'b1;
        end
    end

    // the event toggle also returns to 0 with a core reset, where the
    // core's synchronizer starts, so that no loss is seen after it
    always @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            lost_toggle <= 1'b0;
        end else if (write_clear) begin
            lost_toggle <= 1'b0;
        end else if (lost) begin
            lost_toggle <= ~lost_toggle;
        end
    end

    // storage
    wire [255:0] storage;

    // The words are not reset, because the read half can still load one
    // until read_clear rises two to three core cycles after a sample reset.
    // The pointers alone mark which words hold data.
    genvar entry;
    generate
        for (entry = 0; entry < 8; entry = entry + 1) begin : g_entry
            wire       word_clk;
            reg [31:0] word;

            clock_gate u_clock_gate (
                .clk(wr_clk),
                .enable(write & (wr_ptr == entry)),
                .scan_en(scan_en),
                .gated_clk(word_clk)
            );

            always @(posedge word_clk) begin
                word <= wr_data;
            end

            assign storage[32*entry+31:32*entry] = word;
        end
    endgenerate

    // pointer synchronizers
    wire [3:0] wr_gray_sync;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : g_sync
            sync_2ff u_wr_gray_sync (
                .clk(rd_clk),
                .rst_n(rd_rst_n),
                .d(wr_gray[bit_index]),
                .q(wr_gray_sync[bit_index])
            );

            sync_2ff u_rd_gray_sync (
                .clk(wr_clk),
                .rst_n(wr_rst_n),
                .d(rd_gray[bit_index]),
                .q(rd_gray_sync[bit_index])
            );
        end
    endgenerate

    // read half with its output register
    reg  [31:0] out_word;
    reg         out_valid;
    reg  [1:0]  open_delay;
    wire        read_open;
    wire        empty;
    wire        load;
    wire [3:0]  rd_ptr_next;
    wire [31:0] head_word;

    // The read half opens two cycles after read_released, because the release
    // can pass its synchronizer a cycle ahead of the write pointer's clear.
    // A pointer sampled in the middle of its reset jump is then never used.
    always @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            open_delay <= 2'b00;
        end else begin
            open_delay <= {open_delay[0], read_released};
        end
    end

    assign read_open = open_delay[1] & ~read_clear;
    assign empty = (rd_gray == wr_gray_sync);
    assign load = read_open & ~empty & (~out_valid | rd_pop);
    assign rd_ptr_next = {rd_gray[3], rd_ptr} + 4'd1;
    assign head_word = storage[32*rd_ptr+:32];

    always @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_ptr <= 3'd0;
            rd_gray <= 4'd0;
        end else if (read_clear) begin
            rd_ptr <= 3'd0;
            rd_gray <= 4'd0;
        end else if (load) begin
            rd_ptr <= rd_ptr_next[2:0];
            rd_gray <= rd_ptr_next ^ {1'b0, rd_ptr_next[3:1]};
        end
    end

    always @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            out_valid <= 1'b0;
        end else if (read_clear) begin
            out_valid <= 1'b0;
        end else if (load) begin
            out_valid <= 1'b1;
        end else if (rd_pop) begin
            out_valid <= 1'b0;
        end
    end

    // load is low while read_clear is high, and the gate is open in reset so
    // that the simulator applies a reset without a falling edge
    wire out_clk;

    clock_gate u_out_gate (
        .clk(rd_clk),
        .enable(~rd_rst_n | load),
        .scan_en(scan_en),
        .gated_clk(out_clk)
    );

    always @(posedge out_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            out_word <= 32'd0;
        end else begin
            out_word <= head_word;
        end
    end

    assign rd_data = out_word;
    assign rd_valid = out_valid & read_open;

    // flag and events into the core
    wire lost_toggle_sync;
    reg  lost_toggle_delayed;
    reg  lost_toggle_seen;
    reg  read_clear_seen;

    sync_2ff u_lost_flag_sync (
        .clk(rd_clk),
        .rst_n(rd_rst_n),
        .d(lost_flag),
        .q(lost_flag_core)
    );

    sync_2ff u_lost_toggle_sync (
        .clk(rd_clk),
        .rst_n(rd_rst_n),
        .d(lost_toggle),
        .q(lost_toggle_sync)
    );

    // A sample reset also clears the toggle. The extra stage lets read_clear,
    // which passes a synchronizer of the same depth, mask that change.
    always @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            lost_toggle_delayed <= 1'b0;
            lost_toggle_seen <= 1'b0;
            lost_event <= 1'b0;
        end else begin
            lost_toggle_delayed <= lost_toggle_sync;
            lost_toggle_seen <= lost_toggle_delayed;
            lost_event <= (lost_toggle_delayed ^ lost_toggle_seen) & read_open;
        end
    end

    // read_clear is high through a core reset, so its last value resets to 1
    always @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            read_clear_seen <= 1'b1;
            sample_reset_event <= 1'b0;
        end else begin
            read_clear_seen <= read_clear;
            sample_reset_event <= read_clear & ~read_clear_seen;
        end
    end

endmodule
