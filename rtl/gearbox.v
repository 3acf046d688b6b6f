module gearbox (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        clear,
    input  wire [31:0] fifo_data,
    input  wire        fifo_valid,
    output wire        fifo_pop,
    output reg         grp_valid,
    output reg  [11:0] grp_i,
    output reg  [11:0] grp_q,
    output reg  [39:0] grp_index,
    output reg         gap,
    output reg         sync_valid,
    output reg  [39:0] sync_index
);

    // buffered samples, oldest in slot 0
    reg  [23:0] buffer_i;
    reg  [23:0] buffer_q;
    reg  [3:0]  count;

    wire        emit;
    wire [3:0]  kept;
    wire        word_ok;
    wire        take;
    wire [23:0] shifted_i;
    wire [23:0] shifted_q;

    // a group leaves when four samples are held, a word enters when at most
    // three remain, and a gap word only in a cycle without a group
    assign emit = ~clear & (count >= 4'd4);
    assign kept = emit ? count - 4'd4 : count;
    assign word_ok = fifo_data[31] ? (kept <= 4'd3) : ~emit;
    assign take = ~clear & fifo_valid & word_ok;
    assign fifo_pop = take;

    assign shifted_i = emit ? {12'd0, buffer_i[23:12]} : buffer_i;
    assign shifted_q = emit ? {12'd0, buffer_q[23:12]} : buffer_q;

    // new samples go in behind the kept ones
    wire [23:0] place_mask;
    wire [23:0] place_i;
    wire [23:0] place_q;
    wire [23:0] next_i;
    wire [23:0] next_q;

    assign place_mask = {9'd0, 15'h7fff} << (3 * kept);
    assign place_i = {9'd0, fifo_data[14:0]} << (3 * kept);
    assign place_q = {9'd0, fifo_data[29:15]} << (3 * kept);
    assign next_i = (take & fifo_data[31]) ? ((shifted_i & ~place_mask) | place_i) : shifted_i;
    assign next_q = (take & fifo_data[31]) ? ((shifted_q & ~place_mask) | place_q) : shifted_q;

    // next_i equals buffer_i while clear is high, so the buffer needs no hold
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_i <= 24'd0;
            buffer_q <= 24'd0;
        end else begin
            buffer_i <= next_i;
            buffer_q <= next_q;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 4'd0;
        end else if (clear) begin
            count <= 4'd0;
        end else if (take & ~fifo_data[31]) begin
            count <= 4'd0;
        end else if (take) begin
            count <= kept + 4'd5;
        end else begin
            count <= kept;
        end
    end

    // Only the index of the oldest held sample is stored. The sample index
    // of the next word is that index plus count, and it advances by five
    // per word read, valid or not. No step adds more than 13 to the low
    // byte, so after a carry into the high part the next carry is at least
    // 18 cycles away and the high part's increment is prepared a cycle ahead.
    reg  [7:0]  head_low;
    reg  [31:0] head_high;
    reg  [31:0] head_high_plus;
    wire [8:0]  word_low_sum;
    wire [8:0]  word_low_next_sum;
    wire [8:0]  head_low_sum;
    wire [39:0] word_index;
    wire [39:0] word_index_next;
    wire [39:0] head_index;
    wire [39:0] head_index_next;

    assign word_low_sum = {1'b0, head_low} + {5'd0, count};
    assign word_low_next_sum = {1'b0, head_low} + {5'd0, count + 4'd5};
    assign head_low_sum = {1'b0, head_low} + 9'd4;
    assign word_index = {(word_low_sum[8] ? head_high_plus : head_high), word_low_sum[7:0]};
    assign word_index_next = {(word_low_next_sum[8] ? head_high_plus : head_high), word_low_next_sum[7:0]};
    assign head_index = {head_high, head_low};
    assign head_index_next = {(head_low_sum[8] ? head_high_plus : head_high), head_low_sum[7:0]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_high_plus <= 32'd1;
        end else begin
            head_high_plus[15:0] <= head_high[15:0] + 16'd1;
            head_high_plus[31:16] <= head_high[31:16] + {15'd0, &head_high[15:0]};
        end
    end

    // oldest held sample, none after a gap or a clear

    // Every gate is open while rst_n is low. The simulator then applies a
    // reset that has no falling edge, as the core reset has at power-up.
    wire head_clk;

    clock_gate u_head_gate (
        .clk(clk),
        .enable(~rst_n | clear | (take & ~fifo_data[31]) | emit),
        .scan_en(scan_en),
        .gated_clk(head_clk)
    );

    always @(posedge head_clk or negedge rst_n) begin
        if (!rst_n) begin
            head_low <= 8'd0;
            head_high <= 32'd0;
        end else if (clear) begin
            head_low <= word_index[7:0];
            head_high <= word_index[39:8];
        end else if (take & ~fifo_data[31]) begin
            head_low <= word_index_next[7:0];
            head_high <= word_index_next[39:8];
        end else begin
            head_low <= head_index_next[7:0];
            head_high <= head_index_next[39:8];
        end
    end

    // outputs
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            grp_valid <= 1'b0;
            gap <= 1'b0;
            sync_valid <= 1'b0;
        end else begin
            grp_valid <= emit;
            gap <= take & ~fifo_data[31];
            sync_valid <= take & fifo_data[30];
        end
    end

    wire group_clk;

    clock_gate u_group_gate (
        .clk(clk),
        .enable(~rst_n | emit),
        .scan_en(scan_en),
        .gated_clk(group_clk)
    );

    always @(posedge group_clk or negedge rst_n) begin
        if (!rst_n) begin
            grp_i <= 12'd0;
            grp_q <= 12'd0;
            grp_index <= 40'd0;
        end else begin
            grp_i <= buffer_i[11:0];
            grp_q <= buffer_q[11:0];
            grp_index <= head_index;
        end
    end

    wire sync_clk;

    clock_gate u_sync_gate (
        .clk(clk),
        .enable(~rst_n | (take & fifo_data[30])),
        .scan_en(scan_en),
        .gated_clk(sync_clk)
    );

    always @(posedge sync_clk or negedge rst_n) begin
        if (!rst_n) begin
            sync_index <= 40'd0;
        end else begin
            sync_index <= word_index;
        end
    end

endmodule
