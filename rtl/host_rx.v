module host_rx (
    input  wire       host_clk,
    input  wire       host_rst_n,
    input  wire [7:0] host_rx_data,
    input  wire       host_rx_valid,
    output reg        host_rx_ready,
    input  wire       clk,
    input  wire       rst_n,
    output reg        byte_valid,
    output reg  [7:0] byte_data,
    input  wire       byte_pop,
    output wire       host_reset_event,
    input  wire       test_mode,
    input  wire       scan_en
);

    wire       host_clear;
    wire       core_open;
    wire       core_clear;
    wire       host_open;
    wire       port_rst_n;
    wire       push;
    wire [3:0] write_next;
    wire [63:0] storage;
    wire [3:0] read_gray_host;
    wire [3:0] read_bin_host;
    wire [3:0] fill;
    wire [3:0] write_gray_core;
    wire [3:0] write_gray_bin;
    wire [3:0] read_next;
    wire       read_open;
    wire       available;
    wire       load;

    reg  [2:0] write_bin;
    reg  [3:0] write_gray;
    reg        core_hold;
    reg  [3:0] write_seen;
    reg  [1:0] open_delay;
    reg  [2:0] read_bin;
    reg  [3:0] read_gray;
    reg        core_clear_seen;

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

    // host write half
    assign push = host_rx_valid & host_rx_ready;

    // the binary pointers keep their low bits, the top bit is the Gray one
    assign write_next = {write_gray[3], write_bin} + {3'b000, push};

    genvar entry;
    generate
        for (entry = 0; entry < 8; entry = entry + 1) begin : g_entry
            wire      byte_clk;
            reg [7:0] fifo_mem;

            clock_gate u_clock_gate (
                .clk(host_clk),
                .enable(push & (write_bin == entry)),
                .scan_en(scan_en),
                .gated_clk(byte_clk)
            );

            always @(posedge byte_clk) begin
                fifo_mem <= host_rx_data;
            end

            assign storage[8*entry+7:8*entry] = fifo_mem;
        end
    endgenerate

    always @(posedge host_clk or negedge host_rst_n) begin
        if (!host_rst_n) begin
            write_bin <= 3'd0;
            write_gray <= 4'd0;
        end else if (host_clear) begin
            write_bin <= 3'd0;
            write_gray <= 4'd0;
        end else begin
            write_bin <= write_next[2:0];
            write_gray <= write_next ^ {1'b0, write_next[3:1]};
        end
    end

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : g_read_sync
            sync_2ff u_sync (
                .clk(host_clk),
                .rst_n(host_rst_n),
                .d(read_gray[bit_index]),
                .q(read_gray_host[bit_index])
            );
        end
    endgenerate

    assign read_bin_host[3] = read_gray_host[3];
    assign read_bin_host[2] = read_bin_host[3] ^ read_gray_host[2];
    assign read_bin_host[1] = read_bin_host[2] ^ read_gray_host[1];
    assign read_bin_host[0] = read_bin_host[1] ^ read_gray_host[0];
    assign fill = write_next - read_bin_host;

    // set at once by a core reset and cleared only once the host half has
    // been cleared, so that ready stays low even if the host clock was stopped
    always @(posedge host_clk or negedge rst_n) begin
        if (!rst_n) begin
            core_hold <= 1'b1;
        end else if (host_clear | test_mode) begin
            core_hold <= 1'b0;
        end
    end

    // ready port
    assign port_rst_n = host_rst_n & rst_n;

    always @(posedge host_clk or negedge port_rst_n) begin
        if (!port_rst_n) begin
            host_rx_ready <= 1'b0;
        end else begin
            host_rx_ready <= host_open & ~host_clear & ~core_hold & ~fill[3];
        end
    end

    // core read half
    generate
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : g_write_sync
            sync_2ff u_sync (
                .clk(clk),
                .rst_n(rst_n),
                .d(write_gray[bit_index]),
                .q(write_gray_core[bit_index])
            );
        end
    endgenerate

    assign write_gray_bin[3] = write_gray_core[3];
    assign write_gray_bin[2] = write_gray_bin[3] ^ write_gray_core[2];
    assign write_gray_bin[1] = write_gray_bin[2] ^ write_gray_core[1];
    assign write_gray_bin[0] = write_gray_bin[1] ^ write_gray_core[0];

    // the pointer is registered once more than the clear is synchronized, and
    // the opening twice more than the pointer, so that a pointer sampled in
    // the middle of its reset jump is never used
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_seen <= 4'd0;
            open_delay <= 2'b00;
        end else begin
            write_seen <= write_gray_bin;
            open_delay <= {open_delay[0], core_open};
        end
    end

    assign read_open = open_delay[1] & ~core_clear;
    assign available = read_open & ({read_gray[3], read_bin} != write_seen);
    assign load = available & (~byte_valid | byte_pop);
    assign read_next = {read_gray[3], read_bin} + 4'd1;

    wire byte_data_clk;

    clock_gate u_byte_data_gate (
        .clk(clk),
        .enable(load),
        .scan_en(scan_en),
        .gated_clk(byte_data_clk)
    );

    always @(posedge byte_data_clk) begin
        byte_data <= storage[8*read_bin+:8];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_bin <= 3'd0;
            read_gray <= 4'd0;
            byte_valid <= 1'b0;
        end else if (core_clear) begin
            read_bin <= 3'd0;
            read_gray <= 4'd0;
            byte_valid <= 1'b0;
        end else if (load) begin
            read_bin <= read_next[2:0];
            read_gray <= read_next ^ {1'b0, read_next[3:1]};
            byte_valid <= 1'b1;
        end else if (byte_pop) begin
            byte_valid <= 1'b0;
        end
    end

    // host reset event
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_clear_seen <= 1'b1;
        end else begin
            core_clear_seen <= core_clear;
        end
    end

    assign host_reset_event = core_clear & ~core_clear_seen;

endmodule
