module sfd_detect (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        start,
    input  wire [8:0]  fp_bin,
    input  wire [3:0]  ref_i,
    input  wire [3:0]  ref_q,
    input  wire        abort,
    input  wire [15:0] sfd_pattern,
    input  wire [4:0]  sfd_len,
    input  wire [7:0]  sfd_timeout,
    input  wire        bin_valid,
    input  wire [6:0]  bin_group,
    input  wire        symbol_last,
    input  wire [31:0] mf_i,
    input  wire [31:0] mf_q,
    output reg         busy,
    output reg         match,
    output reg         timeout,
    output wire [10:0] phase_start_real,
    output wire [10:0] phase_start_imag
);

    reg  [6:0]  bin_group_judged;
    reg  [3:0]  lane_pick;
    reg  signed [3:0] reference_i;
    reg  signed [3:0] reference_q;
    reg  signed [10:0] follow_i;
    reg  signed [10:0] follow_q;
    reg  [15:0] history;
    reg  [7:0]  judged;
    reg         judged_valid;
    reg         judged_sign;
    reg  signed [7:0] judged_i;
    reg  signed [7:0] judged_q;

    reg  signed [7:0] lane_i;
    reg  signed [7:0] lane_q;
    reg  [15:0] mask;
    integer     position;

    wire        judge;
    wire signed [5:0]  follow_scaled_i;
    wire signed [5:0]  follow_scaled_q;
    wire signed [13:0] product_sum;
    wire signed [7:0]  toward_i;
    wire signed [7:0]  toward_q;
    wire signed [11:0] follow_error_i;
    wire signed [11:0] follow_error_q;
    wire signed [10:0] follow_next_i;
    wire signed [10:0] follow_next_q;
    wire [15:0] history_next;
    wire        pattern_seen;
    wire [7:0]  judged_next;

    // filter output at the first-path bin, its lane held one-hot
    always @* begin
        lane_i = (mf_i[7:0] & {8{lane_pick[0]}}) | (mf_i[15:8] & {8{lane_pick[1]}}) | (mf_i[23:16] & {8{lane_pick[2]}}) | (mf_i[31:24] & {8{lane_pick[3]}});
        lane_q = (mf_q[7:0] & {8{lane_pick[0]}}) | (mf_q[15:8] & {8{lane_pick[1]}}) | (mf_q[23:16] & {8{lane_pick[2]}}) | (mf_q[31:24] & {8{lane_pick[3]}});
    end

    assign judge = busy & bin_valid & (bin_group == bin_group_judged);

    // sign of the correlation with the followed reference
    assign follow_scaled_i = follow_i[10:5];
    assign follow_scaled_q = follow_q[10:5];
    assign product_sum = lane_i * follow_scaled_i + lane_q * follow_scaled_q;
    assign history_next = {history[14:0], judged_sign};

    always @* begin
        for (position = 0; position < 16; position = position + 1) begin
            mask[position] = (position < sfd_len);
        end
    end

    assign pattern_seen = ((history_next ^ sfd_pattern) & mask) == 16'd0;
    assign judged_next = judged + 8'd1;

    // The sign is registered before it meets the delimiter logic, so that the
    // filter's output register has a whole cycle for the product. Match and
    // time-out therefore come two cycles after the judged output.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            judged_valid <= 1'b0;
            judged_sign <= 1'b0;
        end else begin
            judged_valid <= judge & ~abort & ~start;
            judged_sign <= product_sum[13];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            judged_i <= 8'sd0;
            judged_q <= 8'sd0;
        end else begin
            judged_i <= lane_i;
            judged_q <= lane_q;
        end
    end

    // The reference moves an eighth of the way toward the judged symbol,
    // sign removed, in the cycle after the judgement. The filter output stays
    // within 124, so the reference stays within -1024 to 992 and is kept in
    // eleven bits, its scaled value in six.
    assign toward_i = judged_sign ? 8'sd0 - judged_i : judged_i;
    assign toward_q = judged_sign ? 8'sd0 - judged_q : judged_q;
    assign follow_error_i = {toward_i[7], toward_i, 3'b000} - {follow_i[10], follow_i};
    assign follow_error_q = {toward_q[7], toward_q, 3'b000} - {follow_q[10], follow_q};
    assign follow_next_i = follow_i + {{2{follow_error_i[11]}}, follow_error_i[11:3]};
    assign follow_next_q = follow_q + {{2{follow_error_q[11]}}, follow_error_q[11:3]};

    // data-phase reference, the turn from the delimiter's bin to the followed one
    assign phase_start_real = follow_scaled_i * reference_i + follow_scaled_q * reference_q;
    assign phase_start_imag = follow_scaled_q * reference_i - follow_scaled_i * reference_q;

    wire begin_search;

    assign begin_search = start & ~abort;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            match <= 1'b0;
            timeout <= 1'b0;
        end else begin
            match <= 1'b0;
            timeout <= 1'b0;

            if (judged_valid) begin
                if (pattern_seen) begin
                    match <= 1'b1;
                    busy <= 1'b0;
                end else if (judged_next == sfd_timeout) begin
                    timeout <= 1'b1;
                    busy <= 1'b0;
                end
            end

            if (abort) begin
                busy <= 1'b0;
            end else if (start) begin
                busy <= 1'b1;
            end
        end
    end

    // Every gate is open while rst_n is low. The simulator then applies a
    // reset that has no falling edge, as the core reset has at power-up.
    wire search_clk;
    wire history_clk;

    clock_gate u_search_gate (
        .clk(clk),
        .enable(~rst_n | begin_search),
        .scan_en(scan_en),
        .gated_clk(search_clk)
    );

    always @(posedge search_clk or negedge rst_n) begin
        if (!rst_n) begin
            bin_group_judged <= 7'd0;
            lane_pick <= 4'd0;
            reference_i <= 4'sd0;
            reference_q <= 4'sd0;
        end else begin
            bin_group_judged <= fp_bin[8:2];
            lane_pick <= 4'd1 << fp_bin[1:0];
            reference_i <= ref_i;
            reference_q <= ref_q;
        end
    end

    clock_gate u_history_gate (
        .clk(clk),
        .enable(~rst_n | begin_search | judged_valid),
        .scan_en(scan_en),
        .gated_clk(history_clk)
    );

    always @(posedge history_clk or negedge rst_n) begin
        if (!rst_n) begin
            history <= 16'd0;
            judged <= 8'd0;
            follow_i <= 11'sd0;
            follow_q <= 11'sd0;
        end else if (begin_search) begin
            history <= 16'd0;
            judged <= 8'd0;
            follow_i <= {ref_i, 7'd0};
            follow_q <= {ref_q, 7'd0};
        end else begin
            history <= history_next;
            judged <= judged_next;
            follow_i <= follow_next_i;
            follow_q <= follow_next_q;
        end
    end

endmodule
