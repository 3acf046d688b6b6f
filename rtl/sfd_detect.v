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
    output wire [10:0] phase_value,
    output reg         phase_load_real,
    output reg         phase_load_imag
);

    reg  signed [10:0] follow_i;
    reg  signed [10:0] follow_q;
    reg  [15:0] history;
    reg  [7:0]  judged;
    reg         judged_valid;
    reg         judged_late;
    reg         judged_sign;
    reg  signed [7:0] judged_i;
    reg  signed [7:0] judged_q;

    reg  signed [7:0] lane_i;
    reg  signed [7:0] lane_q;
    reg  [15:0] mask;
    integer     position;

    wire [3:0]  lane_open;
    wire [4:0]  ref_negated_q;
    wire        judge;
    wire signed [5:0]  follow_scaled_i;
    wire signed [5:0]  follow_scaled_q;
    wire signed [13:0] product_sum;
    wire [7:0]  toward;
    wire [10:0] follow_next;
    wire [15:0] history_next;
    wire        pattern_seen;
    wire [7:0]  judged_next;

    // Filter output at the first-path bin. The leading edge holds fp_bin and
    // the scaled bin from the detection until its next pass, which starts
    // only after the frame, so both are read without a copy. In the two
    // cycles after a match, once both rails of the reference are updated,
    // the products take the scaled bin instead, (rI, rQ) and then (-rQ, rI),
    // to form the data phase's starting reference.
    assign lane_open = (4'd1 << fp_bin[1:0]) & {4{busy}};
    assign ref_negated_q = 5'd0 - {ref_q[3], ref_q};

    always @* begin
        lane_i = (mf_i[7:0] & {8{lane_open[0]}}) | (mf_i[15:8] & {8{lane_open[1]}}) | (mf_i[23:16] & {8{lane_open[2]}}) | (mf_i[31:24] & {8{lane_open[3]}})
            | ({{4{ref_i[3]}}, ref_i} & {8{phase_load_real}}) | ({{3{ref_negated_q[4]}}, ref_negated_q} & {8{phase_load_imag}});
        lane_q = (mf_q[7:0] & {8{lane_open[0]}}) | (mf_q[15:8] & {8{lane_open[1]}}) | (mf_q[23:16] & {8{lane_open[2]}}) | (mf_q[31:24] & {8{lane_open[3]}})
            | ({{4{ref_q[3]}}, ref_q} & {8{phase_load_real}}) | ({{4{ref_i[3]}}, ref_i} & {8{phase_load_imag}});
    end

    assign judge = busy & bin_valid & (bin_group == fp_bin[8:2]);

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
    // time-out therefore come two cycles after the judged output. The judged
    // values and sign are held for the reference's update, Q moving to I's
    // place for its second cycle.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            judged_valid <= 1'b0;
            judged_late <= 1'b0;
            judged_sign <= 1'b0;
            judged_i <= 8'sd0;
            judged_q <= 8'sd0;
        end else begin
            judged_valid <= judge & ~abort & ~start;
            judged_late <= judged_valid;
            judged_sign <= judged_valid ? judged_sign : product_sum[13];
            judged_i <= judged_valid ? judged_q : lane_i;
            judged_q <= lane_q;
        end
    end

    // The reference g moves an eighth of the way toward the judged symbol u,
    // sign removed: g + ((8u - g) >>> 3) = g - ((g + 7) >>> 3) + u, with
    // u = (y ^ s) + s. One adder serves both rails in the two cycles after
    // the judgement. It takes I's place and writes Q's, while Q moves to I,
    // so the pair is in order again after the second cycle. The filter
    // output stays within 124, so g stays within -1024 to 992 and is kept in
    // eleven bits, its scaled value in six.
    assign toward = judged_i ^ {8{judged_sign}};
    assign follow_next = follow_i + {{3{~follow_i[10]}}, ~follow_i[10:3]} + {{3{toward[7]}}, toward} + {10'd0, judged_sign} + {10'd0, follow_i[2:0] == 3'd0};

    // data-phase reference, the turn from the scaled bin to the followed one
    assign phase_value = product_sum[10:0];

    wire begin_search;

    assign begin_search = start & ~abort;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            match <= 1'b0;
            timeout <= 1'b0;
            phase_load_real <= 1'b0;
            phase_load_imag <= 1'b0;
        end else begin
            match <= 1'b0;
            timeout <= 1'b0;
            phase_load_real <= match;
            phase_load_imag <= phase_load_real;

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
    wire history_clk;
    wire follow_clk;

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
        end else if (begin_search) begin
            history <= 16'd0;
            judged <= 8'd0;
        end else begin
            history <= history_next;
            judged <= judged_next;
        end
    end

    clock_gate u_follow_gate (
        .clk(clk),
        .enable(~rst_n | begin_search | judged_valid | judged_late),
        .scan_en(scan_en),
        .gated_clk(follow_clk)
    );

    always @(posedge follow_clk or negedge rst_n) begin
        if (!rst_n) begin
            follow_i <= 11'sd0;
            follow_q <= 11'sd0;
        end else if (begin_search) begin
            follow_i <= {ref_i, 7'd0};
            follow_q <= {ref_q, 7'd0};
        end else begin
            follow_i <= follow_q;
            follow_q <= follow_next;
        end
    end

endmodule
