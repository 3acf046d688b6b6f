module accumulator (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,
    input  wire          mf_lead,
    input  wire          mf_valid,
    input  wire [31:0]   mf_i,
    input  wire [31:0]   mf_q,
    input  wire          count_start,
    input  wire          count_stop,
    input  wire          acc_start,
    input  wire          acc_half,
    input  wire [8:0]    acc_symbols,
    input  wire          acc_abort,
    output wire          bin_valid,
    output wire [6:0]    bin_group,
    output wire          symbol_last,
    output wire          acc_busy,
    output wire          acc_done,
    output wire          acc_done_half,
    input  wire [2:0]    rd_req,
    input  wire [7:0]    rd_addr0,
    input  wire [7:0]    rd_addr1,
    input  wire [7:0]    rd_addr2,
    output wire [2:0]    rd_grant,
    output wire [2:0]    rd_data_valid,
    output wire [127:0]  rd_data
);

    // bin counting one cycle ahead of the filter output
    reg       output_next;
    reg       counting;
    reg [6:0] next_group;

    wire       next_counted;
    wire [6:0] next_bin;
    wire [6:0] next_bin_plus;

    assign next_counted = (counting | count_start) & ~count_stop;
    assign next_bin = count_start ? 7'd0 : next_group;
    assign next_bin_plus = (next_bin == 7'd123) ? 7'd0 : next_bin + 7'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            output_next <= 1'b0;
            counting <= 1'b0;
            next_group <= 7'd0;
        end else begin
            output_next <= mf_lead;
            counting <= next_counted;
            if (output_next & next_counted) begin
                next_group <= next_bin_plus;
            end else begin
                next_group <= next_bin;
            end
        end
    end

    // bin of the output in this cycle
    reg       out_counted;
    reg [6:0] out_group;
    reg       out_first;
    reg       out_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_counted <= 1'b0;
            out_group <= 7'd0;
            out_first <= 1'b1;
            out_last <= 1'b0;
        end else begin
            out_counted <= output_next & next_counted;
            if (output_next) begin
                out_group <= next_bin;
                out_first <= (next_bin == 7'd0);
                out_last <= (next_bin == 7'd123);
            end
        end
    end

    assign bin_valid = mf_valid & out_counted;
    assign bin_group = out_group;
    assign symbol_last = bin_valid & out_last;

    // accumulation state, advanced by counted outputs
    reg       active;
    reg       half;
    reg       first_symbol;
    reg [8:0] remaining;
    reg       last_symbol;
    reg       pending;
    reg       pending_half;

    wire stop_now;
    wire start_now;
    wire start_half;
    wire write_now;
    wire symbol_end;
    wire done_now;

    assign stop_now = acc_abort | count_start | count_stop;
    assign start_now = bin_valid & out_first & ~active & (pending | acc_start) & ~stop_now;
    assign start_half = acc_start ? acc_half : pending_half;
    assign write_now = bin_valid & (active | start_now) & ~stop_now;
    assign symbol_end = bin_valid & active & out_last & ~stop_now;
    assign done_now = symbol_end & last_symbol;

    // a restart or stop of the bin count ends the accumulation too
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            half <= 1'b0;
            first_symbol <= 1'b0;
            remaining <= 9'd0;
            last_symbol <= 1'b0;
        end else if (stop_now) begin
            active <= 1'b0;
        end else if (start_now) begin
            active <= 1'b1;
            half <= start_half;
            first_symbol <= 1'b1;
            remaining <= acc_symbols - 9'd1;
            last_symbol <= (acc_symbols == 9'd1);
        end else if (done_now) begin
            active <= 1'b0;
        end else if (symbol_end) begin
            first_symbol <= 1'b0;
            remaining <= remaining - 9'd1;
            last_symbol <= (remaining == 9'd1);
        end
    end

    // a start that arrives during an accumulation waits for its end
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 1'b0;
            pending_half <= 1'b0;
        end else if (acc_abort | count_stop | start_now) begin
            pending <= 1'b0;
        end else if (acc_start) begin
            pending <= 1'b1;
            pending_half <= acc_half;
        end
    end

    assign acc_busy = active | pending;
    assign acc_done = done_now;
    assign acc_done_half = half;

    // The read for an output is issued at its mf_lead, and a group 123
    // still in flight decides whether its symbol is added. It is decided
    // from registers alone so that the macro enables wait for no control
    // input, and a stop in the same cycle only wastes it.
    wire [6:0] lead_group;
    wire       wrap_in_flight;
    wire       acc_read;

    assign lead_group = (output_next & counting) ? ((next_group == 7'd123) ? 7'd0 : next_group + 7'd1) : next_group;
    assign wrap_in_flight = (mf_valid & out_counted & out_last) | (output_next & counting & (next_group == 7'd123));
    assign acc_read = mf_lead & counting & active & (wrap_in_flight ? ~last_symbol : ~first_symbol);

    // port A, accumulation first and then readers 0, 1 and 2
    wire [2:0] grant;
    wire       read_enable;
    wire [7:0] read_addr;

    assign grant[0] = rd_req[0] & ~acc_read;
    assign grant[1] = rd_req[1] & ~acc_read & ~rd_req[0];
    assign grant[2] = rd_req[2] & ~acc_read & ~rd_req[0] & ~rd_req[1];
    assign rd_grant = grant;
    assign read_enable = acc_read | (|rd_req);
    assign read_addr = acc_read ? {half, lead_group} : (rd_req[0] ? rd_addr0 : (rd_req[1] ? rd_addr1 : rd_addr2));

    reg [2:0] grant_d1;
    reg [2:0] grant_d2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            grant_d1 <= 3'd0;
            grant_d2 <= 3'd0;
        end else begin
            grant_d1 <= grant;
            grant_d2 <= grant_d1;
        end
    end

    assign rd_data_valid = grant_d2;

    // An output is added when its read was issued and no stop followed.
    // The select is registered once per memory to keep it off the adders.
    reg       read_issued;
    reg [7:0] add_select;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_issued <= 1'b0;
            add_select <= 8'd0;
        end else begin
            read_issued <= acc_read;
            add_select <= {8{read_issued & active & ~stop_now}};
        end
    end

    // add and port B write
    wire [127:0] sum;
    wire         write_enable;
    wire [7:0]   write_addr;
    wire [127:0] write_data;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            wire [15:0] new_i;
            wire [15:0] new_q;

            assign new_i = {{8{mf_i[8*lane+7]}}, mf_i[8*lane+7:8*lane]};
            assign new_q = {{8{mf_q[8*lane+7]}}, mf_q[8*lane+7:8*lane]};
            assign sum[32*lane+15:32*lane] = add_select[2*lane] ? rd_data[32*lane+15:32*lane] + new_i : new_i;
            assign sum[32*lane+31:32*lane+16] = add_select[2*lane+1] ? rd_data[32*lane+31:32*lane+16] + new_q : new_q;
        end
    endgenerate

    // The sum goes to port B in its own cycle, two cycles after the read, and
    // its enable and address are taken in that cycle too. The group 0 flag
    // keeps the group compare off the macro enables.
    assign write_enable = write_now;
    assign write_addr = {(start_now ? start_half : half), out_group};
    assign write_data = sum;

    // accumulation memories, lane j and rail at {half, group}
    sram_2p_256x16 u_acc_l0_i (
        .clk(clk),
        .scan_en(scan_en),
        .rd_en(read_enable),
        .rd_addr(read_addr),
        .rd_data(rd_data[15:0]),
        .wr_en(write_enable),
        .wr_addr(write_addr),
        .wr_data(write_data[15:0])
    );

    sram_2p_256x16 u_acc_l0_q (
        .clk(clk),
        .scan_en(scan_en),
        .rd_en(read_enable),
        .rd_addr(read_addr),
        .rd_data(rd_data[31:16]),
        .wr_en(write_enable),
        .wr_addr(write_addr),
        .wr_data(write_data[31:16])
    );

    sram_2p_256x16 u_acc_l1_i (
        .clk(clk),
        .scan_en(scan_en),
        .rd_en(read_enable),
        .rd_addr(read_addr),
        .rd_data(rd_data[47:32]),
        .wr_en(write_enable),
        .wr_addr(write_addr),
        .wr_data(write_data[47:32])
    );

    sram_2p_256x16 u_acc_l1_q (
        .clk(clk),
        .scan_en(scan_en),
        .rd_en(read_enable),
        .rd_addr(read_addr),
        .rd_data(rd_data[63:48]),
        .wr_en(write_enable),
        .wr_addr(write_addr),
        .wr_data(write_data[63:48])
    );

    sram_2p_256x16 u_acc_l2_i (
        .clk(clk),
        .scan_en(scan_en),
        .rd_en(read_enable),
        .rd_addr(read_addr),
        .rd_data(rd_data[79:64]),
        .wr_en(write_enable),
        .wr_addr(write_addr),
        .wr_data(write_data[79:64])
    );

    sram_2p_256x16 u_acc_l2_q (
        .clk(clk),
        .scan_en(scan_en),
        .rd_en(read_enable),
        .rd_addr(read_addr),
        .rd_data(rd_data[95:80]),
        .wr_en(write_enable),
        .wr_addr(write_addr),
        .wr_data(write_data[95:80])
    );

    sram_2p_256x16 u_acc_l3_i (
        .clk(clk),
        .scan_en(scan_en),
        .rd_en(read_enable),
        .rd_addr(read_addr),
        .rd_data(rd_data[111:96]),
        .wr_en(write_enable),
        .wr_addr(write_addr),
        .wr_data(write_data[111:96])
    );

    sram_2p_256x16 u_acc_l3_q (
        .clk(clk),
        .scan_en(scan_en),
        .rd_en(read_enable),
        .rd_addr(read_addr),
        .rd_data(rd_data[127:112]),
        .wr_en(write_enable),
        .wr_addr(write_addr),
        .wr_data(write_data[127:112])
    );

endmodule
