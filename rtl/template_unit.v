module template_unit (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         build_start,
    input  wire         half,
    input  wire [8:0]   fp_bin,
    input  wire [4:0]   tmpl_groups,
    input  wire [3:0]   tmpl_pre,
    input  wire         abort,
    output wire         rd_req,
    output wire [7:0]   rd_addr,
    input  wire         rd_grant,
    input  wire         rd_data_valid,
    input  wire [127:0] rd_data,
    output reg          build_done,
    output wire         building,
    input  wire         zs_lead,
    input  wire [3:0]   zs_lead_group,
    input  wire         zs_valid,
    input  wire         zs_window,
    input  wire [3:0]   zs_group,
    input  wire         zs_last,
    input  wire [31:0]  zs_i,
    input  wire [31:0]  zs_q,
    input  wire         phase_track,
    input  wire [10:0]  phase_value,
    input  wire         phase_load_real,
    input  wire         phase_load_imag,
    input  wire         data_start,
    output reg          sym_valid,
    output reg          sym_pos,
    output reg          sym_pol
);

    localparam [2:0] ST_IDLE = 3'd0;
    localparam [2:0] ST_RANGE = 3'd1;
    localparam [2:0] ST_SCALE = 3'd2;
    localparam [2:0] ST_WRITE = 3'd3;
    localparam [2:0] ST_FLUSH = 3'd4;

    reg  [2:0]   state;
    reg          read_half;
    reg  [6:0]   first_group;
    reg  [1:0]   first_offset;
    reg  [4:0]   groups;
    reg  [6:0]   issue_group;
    reg  [4:0]   issue_left;
    reg  [4:0]   process_index;
    reg  [4:0]   process_left;
    reg          tag_valid1;
    reg          tag_valid2;
    reg          data_valid;
    reg  [31:0]  word;
    reg  [15:0]  range_bits;
    reg  [3:0]   scale;
    reg          scaled_valid;
    reg  [4:0]   scaled_index;
    reg  [31:0]  scaled;
    reg  [31:0]  scaled_prior;
    reg          write_en;
    reg  [3:0]   write_addr;
    reg  [31:0]  write_data;

    wire         grant;
    wire [6:0]   next_group;
    wire [8:0]   span_start;
    wire [9:0]   span_start_wrapped;

    // first span bin, modulo 496
    assign span_start = fp_bin - {5'd0, tmpl_pre};
    assign span_start_wrapped = (fp_bin < {5'd0, tmpl_pre}) ? {1'b0, span_start} + 10'd496 : {1'b0, span_start};

    // reads on port A, one group past the span so that words can be realigned to its start
    assign rd_req = ((state == ST_RANGE) | (state == ST_WRITE)) & (issue_left != 5'd0);
    assign rd_addr = {read_half, issue_group};
    assign grant = rd_req & rd_grant;
    assign next_group = (issue_group == 7'd123) ? 7'd0 : issue_group + 7'd1;

    // Each word is reduced as it leaves the memory: to the magnitude bits of
    // its bins in the span while ranging, and to its template values while
    // writing. Its place in the span counts the word being processed.
    reg  [127:0] magnitudes;
    reg  [15:0]  range_next;
    reg  [15:0]  abs_i;
    reg  [15:0]  abs_q;
    reg  [6:0]   span_index;
    reg  [4:0]   word_index;
    integer      lane;
    integer      part;

    // magnitude of every I and Q value of the word
    always @* begin
        for (part = 0; part < 8; part = part + 1) begin
            magnitudes[16*part +: 16] = rd_data[16*part + 15] ? 16'd0 - rd_data[16*part +: 16] : rd_data[16*part +: 16];
        end
    end

    always @* begin
        word_index = process_index + {4'd0, data_valid};
        range_next = 16'd0;
        for (lane = 0; lane < 4; lane = lane + 1) begin
            abs_i = magnitudes[32*lane +: 16];
            abs_q = magnitudes[32*lane + 16 +: 16];
            span_index = {word_index, 2'b00} + lane[6:0] - {5'd0, first_offset};
            if ((({word_index, 2'b00} + lane[6:0]) >= {5'd0, first_offset}) && (span_index < {groups, 2'b00})) begin
                range_next = range_next | abs_i | abs_q;
            end
        end
    end

    reg  [3:0]   scale_next;
    reg  [3:0]   position_scale;
    integer      position;

    always @* begin
        scale_next = 4'd0;
        for (position = 3; position < 16; position = position + 1) begin
            position_scale = position[3:0] - 4'd2;
            if (range_bits[position]) begin
                scale_next = position_scale;
            end
        end
        if (scale_next > 4'd12) begin
            scale_next = 4'd12;
        end
    end

    // 4-bit template values, I in the low nibble, rounded toward zero. A span
    // bin's magnitude is at most 7 after the shift, so three bits of it are kept.
    reg  [31:0]  scaled_next;
    reg  [15:0]  reduced;
    integer      nibble;

    always @* begin
        for (nibble = 0; nibble < 8; nibble = nibble + 1) begin
            reduced = magnitudes[16*nibble +: 16] >> scale;
            scaled_next[4*nibble +: 4] = rd_data[16*nibble + 15] ? 4'd0 - {1'b0, reduced[2:0]} : {1'b0, reduced[2:0]};
        end
    end

    wire [63:0] scaled_pair;
    wire [63:0] word_shifted;

    assign scaled_pair = {scaled, scaled_prior};
    assign word_shifted = scaled_pair >> {first_offset, 3'b000};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= ST_IDLE;
            read_half <= 1'b0;
            first_group <= 7'd0;
            first_offset <= 2'd0;
            groups <= 5'd0;
            issue_group <= 7'd0;
            issue_left <= 5'd0;
            process_index <= 5'd0;
            process_left <= 5'd0;
            tag_valid1 <= 1'b0;
            tag_valid2 <= 1'b0;
            data_valid <= 1'b0;
            scale <= 4'd0;
            scaled_valid <= 1'b0;
            scaled_index <= 5'd0;
            write_en <= 1'b0;
            build_done <= 1'b0;
        end else begin
            // read pipeline: grant, two cycles to the data, then register
            tag_valid1 <= grant & ~abort;
            tag_valid2 <= tag_valid1 & ~abort;
            data_valid <= tag_valid2 & rd_data_valid & ~abort;

            if (grant) begin
                issue_group <= next_group;
                issue_left <= issue_left - 5'd1;
            end

            if (data_valid) begin
                process_index <= process_index + 5'd1;
                process_left <= process_left - 5'd1;
            end

            scaled_valid <= 1'b0;
            write_en <= 1'b0;

            if (abort) begin
                state <= ST_IDLE;
                issue_left <= 5'd0;
                build_done <= 1'b0;
            end else begin
                case (state)
                    ST_IDLE: begin
                        if (build_start) begin
                            read_half <= half;
                            first_group <= span_start_wrapped[8:2];
                            first_offset <= span_start_wrapped[1:0];
                            groups <= tmpl_groups;
                            issue_group <= span_start_wrapped[8:2];
                            issue_left <= tmpl_groups + 5'd1;
                            process_index <= 5'd0;
                            process_left <= tmpl_groups + 5'd1;
                            build_done <= 1'b0;
                            state <= ST_RANGE;
                        end
                    end

                    ST_RANGE: begin
                        if (data_valid) begin
                            if (process_left == 5'd1) begin
                                state <= ST_SCALE;
                            end
                        end
                    end

                    ST_SCALE: begin
                        scale <= scale_next;
                        issue_group <= first_group;
                        issue_left <= groups + 5'd1;
                        process_index <= 5'd0;
                        process_left <= groups + 5'd1;
                        state <= ST_WRITE;
                    end

                    ST_WRITE: begin
                        if (data_valid) begin
                            scaled_valid <= 1'b1;
                            scaled_index <= process_index;
                            if (process_left == 5'd1) begin
                                state <= ST_FLUSH;
                            end
                        end
                    end

                    default: begin
                        if (!scaled_valid && !write_en) begin
                            build_done <= 1'b1;
                            state <= ST_IDLE;
                        end
                    end
                endcase

                // word g is complete once group g + 1 of the span is scaled
                if (scaled_valid && (scaled_index != 5'd0)) begin
                    write_en <= 1'b1;
                end

                if (build_start) begin
                    build_done <= 1'b0;
                end
            end
        end
    end

    assign building = (state != ST_IDLE);

    // the wide build registers load on gated clocks
    wire word_clk;
    wire range_clk;
    wire scaled_clk;
    wire write_clk;
    wire range_load;
    wire scaled_load;
    wire write_load;

    assign range_load = ~abort & (((state == ST_IDLE) & build_start) | ((state == ST_RANGE) & data_valid));
    assign scaled_load = ~abort & (state == ST_WRITE) & data_valid;
    assign write_load = ~abort & scaled_valid & (scaled_index != 5'd0);

    clock_gate u_word_gate (
        .clk(clk),
        .enable(tag_valid2),
        .scan_en(scan_en),
        .gated_clk(word_clk)
    );

    clock_gate u_range_gate (
        .clk(clk),
        .enable(range_load),
        .scan_en(scan_en),
        .gated_clk(range_clk)
    );

    clock_gate u_scaled_gate (
        .clk(clk),
        .enable(scaled_load),
        .scan_en(scan_en),
        .gated_clk(scaled_clk)
    );

    clock_gate u_write_gate (
        .clk(clk),
        .enable(write_load),
        .scan_en(scan_en),
        .gated_clk(write_clk)
    );

    always @(posedge word_clk or negedge rst_n) begin
        if (!rst_n) begin
            word <= 32'd0;
        end else begin
            word <= (state == ST_RANGE) ? {16'd0, range_next} : scaled_next;
        end
    end

    always @(posedge range_clk or negedge rst_n) begin
        if (!rst_n) begin
            range_bits <= 16'd0;
        end else begin
            range_bits <= (state == ST_IDLE) ? 16'd0 : range_bits | word[15:0];
        end
    end

    always @(posedge scaled_clk or negedge rst_n) begin
        if (!rst_n) begin
            scaled <= 32'd0;
            scaled_prior <= 32'd0;
        end else begin
            scaled <= word;
            scaled_prior <= scaled;
        end
    end

    always @(posedge write_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_addr <= 4'd0;
            write_data <= 32'd0;
        end else begin
            write_addr <= scaled_index[3:0] - 4'd1;
            write_data <= word_shifted[31:0];
        end
    end

    // template memory: the build writes, the weighting reads ahead of each group
    wire [31:0] template_word;

    sram_1p_256x32 u_template (
        .clk(clk),
        .scan_en(scan_en),
        .en(write_en | zs_lead),
        .wr(write_en),
        .addr(write_en ? {4'd0, write_addr} : {4'd0, zs_lead_group}),
        .wr_data(write_data),
        .rd_data(template_word)
    );

    // weighting stage 1: each lane's share of the real and imaginary parts,
    // from the template word and the despread group as they arrive
    reg                lane_valid;
    reg                lane_window;
    reg                lane_last;
    reg  [51:0]        lane_real;
    reg  [51:0]        lane_imag;

    reg  [51:0]        share_real;
    reg  [51:0]        share_imag;
    reg  signed [3:0]  tap_i;
    reg  signed [3:0]  tap_q;
    reg  signed [7:0]  value_i;
    reg  signed [7:0]  value_q;
    reg  signed [12:0] term_real;
    reg  signed [12:0] term_imag;
    integer            share_lane;

    always @* begin
        for (share_lane = 0; share_lane < 4; share_lane = share_lane + 1) begin
            tap_i = template_word[8*share_lane +: 4];
            tap_q = template_word[8*share_lane + 4 +: 4];
            value_i = zs_i[8*share_lane +: 8];
            value_q = zs_q[8*share_lane +: 8];
            term_real = tap_i * value_i + tap_q * value_q;
            term_imag = tap_i * value_q - tap_q * value_i;
            share_real[13*share_lane +: 13] = term_real;
            share_imag[13*share_lane +: 13] = term_imag;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_valid <= 1'b0;
            lane_window <= 1'b0;
            lane_last <= 1'b0;
            lane_real <= 52'd0;
            lane_imag <= 52'd0;
        end else begin
            lane_valid <= zs_valid & ~abort & ~data_start;
            lane_window <= zs_window;
            lane_last <= zs_last;
            lane_real <= share_real;
            lane_imag <= share_imag;
        end
    end

    // weighting stage 2: the group's parts, modulo 2^14
    wire signed [13:0] part_real;
    wire signed [13:0] part_imag;

    assign part_real = ({lane_real[12], lane_real[12:0]} + {lane_real[25], lane_real[25:13]}) + ({lane_real[38], lane_real[38:26]} + {lane_real[51], lane_real[51:39]});
    assign part_imag = ({lane_imag[12], lane_imag[12:0]} + {lane_imag[25], lane_imag[25:13]}) + ({lane_imag[38], lane_imag[38:26]} + {lane_imag[51], lane_imag[51:39]});

    reg                group_valid;
    reg                group_window;
    reg                group_last;
    reg  signed [13:0] group_real;
    reg  signed [13:0] group_imag;
    reg  signed [17:0] sum_real;
    reg  signed [17:0] sum_imag;
    reg  signed [17:0] real0;
    reg  signed [17:0] imag0;
    reg  signed [17:0] real1;
    reg  signed [17:0] imag1;
    reg                position_bit;
    reg                decide_early;
    reg                decide_wait;
    reg                decide;

    wire signed [17:0] sum_real_next;
    wire signed [17:0] sum_imag_next;

    assign sum_real_next = sum_real + {{4{group_real[13]}}, group_real};
    assign sum_imag_next = sum_imag + {{4{group_imag[13]}}, group_imag};

    // window 1's registers take the chosen window's sums for the decision
    wire               choose_window;
    wire               flip_chosen;

    // per-window sums D and E
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            group_valid <= 1'b0;
            group_window <= 1'b0;
            group_last <= 1'b0;
            group_real <= 14'sd0;
            group_imag <= 14'sd0;
            sum_real <= 18'sd0;
            sum_imag <= 18'sd0;
            real0 <= 18'sd0;
            imag0 <= 18'sd0;
            real1 <= 18'sd0;
            imag1 <= 18'sd0;
            decide_early <= 1'b0;
            decide_wait <= 1'b0;
            decide <= 1'b0;
        end else begin
            group_valid <= lane_valid & ~abort & ~data_start;
            group_window <= lane_window;
            group_last <= lane_last;
            group_real <= part_real;
            group_imag <= part_imag;
            decide_early <= 1'b0;

            // the decision starts five cycles after the last group, as the
            // stages it once passed would have it
            decide_wait <= decide_early & ~abort & ~data_start;
            decide <= decide_wait & ~abort & ~data_start;

            if (choose_window) begin
                real1 <= position_bit ? ~real1 : ~real0;
                imag1 <= position_bit ? ~imag1 : ~imag0;
            end
            if (flip_chosen) begin
                real1 <= ~real1;
                imag1 <= ~imag1;
            end

            if (abort | data_start) begin
                sum_real <= 18'sd0;
                sum_imag <= 18'sd0;
            end else if (group_valid) begin
                if (group_last) begin
                    sum_real <= 18'sd0;
                    sum_imag <= 18'sd0;
                    if (group_window) begin
                        real1 <= sum_real_next;
                        imag1 <= sum_imag_next;
                        decide_early <= 1'b1;
                    end else begin
                        real0 <= sum_real_next;
                        imag0 <= sum_imag_next;
                    end
                end else begin
                    sum_real <= sum_real_next;
                    sum_imag <= sum_imag_next;
                end
            end
        end
    end

    // Decision, one short step a cycle, so that no carry runs through more
    // than about a dozen bits. Window 1's registers take the chosen window's
    // sums in ones' complement for the first, negative step of the
    // multiplication, then as they are, then complemented again for polarity
    // 1, which keeps selects and wide control fan-out off the datapath.
    localparam integer COMPARE_LOW = 0;
    localparam integer COMPARE_MIDDLE = 1;
    localparam integer COMPARE_HIGH = 2;
    localparam integer CHOOSE = 3;
    localparam integer MULTIPLY = 4;
    localparam integer SIGN_LOW = 5;
    localparam integer SIGN_HIGH = 6;
    localparam integer NEGATE = 7;
    localparam integer ERROR_LOW = 8;
    localparam integer ERROR_HIGH = 9;
    localparam integer WAIT = 10;
    localparam integer UPDATE_LOW = 11;
    localparam integer UPDATE_HIGH = 12;

    reg  [12:0]        step;
    reg  [2:0]         step_count;
    reg  [2:0]         energy_carry;
    reg  [4:0]         pointer;
    reg                first_bit;
    reg                bit_real;
    reg                bit_imag;
    reg  [26:0]        product;
    reg  [3:0]         product_carry;
    reg                sum_carry;
    reg                polarity;
    reg  [7:0]         error_low_real;
    reg  [7:0]         error_low_imag;
    reg  [1:0]         error_carry_real;
    reg  [1:0]         error_carry_imag;
    reg  [8:0]         error_high_real;
    reg  [8:0]         error_high_imag;
    reg  [1:0]         phase_update_carry;
    reg                phase_moves;
    reg  signed [18:0] phase_real;
    reg  signed [18:0] phase_imag;

    assign choose_window = step[CHOOSE];
    assign flip_chosen = (step[MULTIPLY] & first_bit) | (step[NEGATE] & polarity);

    // energy difference |D0| + |E0| - |D1| - |E1|, seven bits, six and seven
    wire [19:0] energy_real0;
    wire [19:0] energy_imag0;
    wire [19:0] energy_real1;
    wire [19:0] energy_imag1;
    wire [2:0]  energy_ones;
    wire [9:0]  energy_low;
    wire [8:0]  energy_middle;
    wire [6:0]  energy_high;

    assign energy_real0 = {2'b00, real0 ^ {18{real0[17]}}};
    assign energy_imag0 = {2'b00, imag0 ^ {18{imag0[17]}}};
    assign energy_real1 = ~{2'b00, real1 ^ {18{real1[17]}}};
    assign energy_imag1 = ~{2'b00, imag1 ^ {18{imag1[17]}}};
    assign energy_ones = {2'b00, real0[17]} + {2'b00, imag0[17]} + {2'b00, ~real1[17]} + {2'b00, ~imag1[17]};
    assign energy_low = {3'd0, energy_real0[6:0]} + {3'd0, energy_imag0[6:0]} + {3'd0, energy_real1[6:0]} + {3'd0, energy_imag1[6:0]} + {7'd0, energy_ones};
    assign energy_middle = {3'd0, energy_real0[12:7]} + {3'd0, energy_imag0[12:7]} + {3'd0, energy_real1[12:7]} + {3'd0, energy_imag1[12:7]} + {6'd0, energy_carry};
    assign energy_high = energy_real0[19:13] + energy_imag0[19:13] + energy_real1[19:13] + energy_imag1[19:13] + {4'd0, energy_carry};

    // reference scale: kc counts the levels 7 to 18 that the larger magnitude
    // reaches, and the multiplication starts at bit kc + 7 of the reference
    function [18:0] reach;
        input [18:0] value;
        reg   [18:0] folded;
        integer      level;
        begin
            folded = value ^ {19{value[18]}};
            reach = 19'd0;
            for (level = 7; level < 19; level = level + 1) begin
                reach[level] = ((folded[17:0] >> level) != 18'd0) | (value[18] & ((folded[17:0] | ({18{1'b1}} << level)) == {18{1'b1}}));
            end
        end
    endfunction

    wire [18:0] reach_either;
    reg  [4:0]  pointer_start;
    integer     level;

    assign reach_either = reach(phase_real) | reach(phase_imag);

    always @* begin
        pointer_start = 5'd7;
        for (level = 7; level < 19; level = level + 1) begin
            if (reach_either[level]) begin
                pointer_start = level[4:0] + 5'd1;
            end
        end
    end

    // projection v = D(p) qR + E(p) qI, reference bit kc + 7 first and taken
    // negative, in nine-bit digits whose carries move up a step later
    wire [19:0] phase_wide_real;
    wire [19:0] phase_wide_imag;
    wire [31:0] phase_bits_real;
    wire [31:0] phase_bits_imag;
    wire [26:0] partial_real;
    wire [26:0] partial_imag;
    wire [26:0] doubled;
    wire [10:0] digit0;
    wire [10:0] digit1;
    wire [8:0]  digit2;
    wire [9:0]  sign_low;
    wire [8:0]  sign_high;

    assign phase_wide_real = {phase_real[18], phase_real};
    assign phase_wide_imag = {phase_imag[18], phase_imag};
    // the pointer's five bits reach past bit 19, so the select reads sign bits there, not an unknown
    assign phase_bits_real = {{13{phase_real[18]}}, phase_real};
    assign phase_bits_imag = {{13{phase_imag[18]}}, phase_imag};
    assign partial_real = {{9{real1[17]}}, real1} & {27{bit_real}};
    assign partial_imag = {{9{imag1[17]}}, imag1} & {27{bit_imag}};
    assign doubled = {product[25:0], 1'b0};
    assign digit0 = {2'd0, doubled[8:0]} + {2'd0, partial_real[8:0]} + {2'd0, partial_imag[8:0]} + {10'd0, first_bit & bit_real} + {10'd0, first_bit & bit_imag};
    assign digit1 = {2'd0, doubled[17:9]} + {2'd0, partial_real[17:9]} + {2'd0, partial_imag[17:9]} + {8'd0, product_carry[1:0], 1'b0};
    assign digit2 = doubled[26:18] + partial_real[26:18] + partial_imag[26:18] + {6'd0, product_carry[3:2], 1'b0};
    assign sign_low = {1'b0, product[17:9]} + {8'd0, product_carry[1:0]};
    assign sign_high = product[26:18] + {7'd0, product_carry[3:2]} + {8'd0, sum_carry};

    // u - c, with u held negated in ones' complement for polarity 1
    wire [19:0] target_real;
    wire [19:0] target_imag;
    wire [12:0] error_sum_real;
    wire [12:0] error_sum_imag;
    wire [10:0] update_low_real;
    wire [10:0] update_low_imag;

    assign target_real = {{2{real1[17]}}, real1};
    assign target_imag = {{2{imag1[17]}}, imag1};
    assign error_sum_real = {2'b00, target_real[10:0]} + {2'b00, ~phase_wide_real[10:0]} + {11'd0, polarity, ~polarity};
    assign error_sum_imag = {2'b00, target_imag[10:0]} + {2'b00, ~phase_wide_imag[10:0]} + {11'd0, polarity, ~polarity};
    assign update_low_real = {1'b0, phase_real[9:0]} + {1'b0, error_high_real[1:0], error_low_real};
    assign update_low_imag = {1'b0, phase_imag[9:0]} + {1'b0, error_high_imag[1:0], error_low_imag};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= 13'd0;
            step_count <= 3'd0;
            energy_carry <= 3'd0;
            position_bit <= 1'b0;
            pointer <= 5'd0;
            first_bit <= 1'b0;
            bit_real <= 1'b0;
            bit_imag <= 1'b0;
            product <= 27'd0;
            product_carry <= 4'd0;
            sum_carry <= 1'b0;
            polarity <= 1'b0;
            error_low_real <= 8'd0;
            error_low_imag <= 8'd0;
            error_carry_real <= 2'd0;
            error_carry_imag <= 2'd0;
            error_high_real <= 9'd0;
            error_high_imag <= 9'd0;
            phase_update_carry <= 2'd0;
            phase_moves <= 1'b0;
            phase_real <= 19'sd0;
            phase_imag <= 19'sd0;
            sym_valid <= 1'b0;
            sym_pos <= 1'b0;
            sym_pol <= 1'b0;
        end else begin
            sym_valid <= 1'b0;

            // the delimiter search hands over the starting reference after its match
            if (abort | data_start | phase_load_real | phase_load_imag) begin
                step <= 13'd0;
                if (phase_load_real) begin
                    phase_real <= {{8{phase_value[10]}}, phase_value};
                end
                if (phase_load_imag) begin
                    phase_imag <= {{8{phase_value[10]}}, phase_value};
                end
            end else begin
                // twenty steps, eight of them for the multiplication
                step_count <= step_count - 3'd1;
                if (step == 13'd0) begin
                    step[COMPARE_LOW] <= decide;
                end else if (step[MULTIPLY] && (step_count != 3'd0)) begin
                    step <= step;
                end else begin
                    step <= {step[11:0], 1'b0};
                end
                if (step[CHOOSE]) begin
                    step_count <= 3'd7;
                end

                // position, and the reference's scale
                if (step[COMPARE_LOW]) begin
                    energy_carry <= energy_low[9:7];
                    pointer <= pointer_start;
                end
                if (step[COMPARE_MIDDLE]) begin
                    energy_carry <= energy_middle[8:6];
                end
                if (step[COMPARE_HIGH]) begin
                    position_bit <= energy_high[6];
                end

                // projection and its sign
                if (step[CHOOSE] | (step[MULTIPLY] & (step_count != 3'd0))) begin
                    bit_real <= phase_bits_real[pointer];
                    bit_imag <= phase_bits_imag[pointer];
                    pointer <= pointer - 5'd1;
                end
                if (step[CHOOSE]) begin
                    first_bit <= 1'b1;
                    product <= 27'd0;
                    product_carry <= 4'd0;
                end
                if (step[MULTIPLY]) begin
                    product <= {digit2, digit1[8:0], digit0[8:0]};
                    product_carry <= {digit1[10:9], digit0[10:9]};
                    first_bit <= 1'b0;
                end
                if (step[SIGN_LOW]) begin
                    sum_carry <= sign_low[9];
                end
                if (step[SIGN_HIGH]) begin
                    polarity <= sign_high[8];
                end

                // an eighth of the distance to the decided symbol
                if (step[ERROR_LOW]) begin
                    error_low_real <= error_sum_real[10:3];
                    error_low_imag <= error_sum_imag[10:3];
                    error_carry_real <= error_sum_real[12:11];
                    error_carry_imag <= error_sum_imag[12:11];
                end
                if (step[ERROR_HIGH]) begin
                    error_high_real <= target_real[19:11] + ~phase_wide_real[19:11] + {7'd0, error_carry_real};
                    error_high_imag <= target_imag[19:11] + ~phase_wide_imag[19:11] + {7'd0, error_carry_imag};
                end
                if (step[UPDATE_LOW]) begin
                    phase_moves <= phase_track;
                    phase_update_carry <= {update_low_imag[10], update_low_real[10]};
                    if (phase_track) begin
                        phase_real[9:0] <= update_low_real[9:0];
                        phase_imag[9:0] <= update_low_imag[9:0];
                    end
                end
                if (step[UPDATE_HIGH]) begin
                    sym_valid <= 1'b1;
                    sym_pos <= position_bit;
                    sym_pol <= polarity;
                    if (phase_moves) begin
                        phase_real[18:10] <= phase_real[18:10] + {{2{error_high_real[8]}}, error_high_real[8:2]} + {8'd0, phase_update_carry[0]};
                        phase_imag[18:10] <= phase_imag[18:10] + {{2{error_high_imag[8]}}, error_high_imag[8:2]} + {8'd0, phase_update_carry[1]};
                    end
                end
            end
        end
    end

endmodule
