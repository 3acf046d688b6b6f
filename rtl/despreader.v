module despreader #(
    parameter DESPREAD_TAPS = 16
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire [1451:0]    line_i,
    input  wire [1451:0]    line_q,
    input  wire             shift,
    input  wire [39:0]      stage0_index,
    input  wire             data_start,
    input  wire [39:0]      d0_index,
    input  wire [15:0]      data_symbols,
    input  wire [4:0]       tmpl_groups,
    input  wire [3:0]       tmpl_pre,
    input  wire [14:0]      seed,
    input  wire             abort,
    input  wire [10:0]      dll_offset,
    input  wire             dll_apply,
    output wire             zs_lead,
    output wire [3:0]       zs_lead_group,
    output reg              zs_valid,
    output reg              zs_window,
    output reg  [3:0]       zs_group,
    output reg              zs_last,
    output reg  [31:0]      zs_i,
    output reg  [31:0]      zs_q,
    output reg              track_valid,
    output reg              track_window,
    output reg  [7:0]       track_early_i,
    output reg  [7:0]       track_early_q,
    output reg  [7:0]       track_late_i,
    output reg  [7:0]       track_late_q,
    output wire             data_busy,
    output reg              data_done,
    output reg              late_error
);

    // step geometry
    localparam integer STEP_BINS = (DESPREAD_TAPS == 32) ? 8 : 4;
    localparam integer STEP_CHIPS = (DESPREAD_TAPS == 8) ? 8 : 16;
    localparam integer HALVES = STEP_CHIPS / 8;
    localparam integer WIN_STAGES = (DESPREAD_TAPS == 8) ? 4 : ((DESPREAD_TAPS == 32) ? 7 : 6);
    localparam integer WIN_SAMPLES = STEP_BINS + STEP_CHIPS - 1;
    localparam integer FLAT_BITS = 12 * WIN_STAGES;
    localparam integer ROT_BITS = 3 * WIN_SAMPLES;

    // stages at which a step reads its oldest group
    localparam signed [18:0] SPAN_LO = (DESPREAD_TAPS == 8) ? 19'sd60 : 19'sd72;
    localparam signed [18:0] SPAN_HI = (DESPREAD_TAPS == 8) ? 19'sd96 : ((DESPREAD_TAPS == 32) ? 19'sd84 : 19'sd72);
    localparam signed [18:0] TRACK_LO = (DESPREAD_TAPS == 8) ? 19'sd60 : ((DESPREAD_TAPS == 32) ? 19'sd72 : 19'sd88);
    localparam signed [18:0] TRACK_HI = (DESPREAD_TAPS == 8) ? 19'sd108 : ((DESPREAD_TAPS == 32) ? 19'sd96 : 19'sd88);
    localparam integer SEL_MIN = (DESPREAD_TAPS == 8) ? 60 : 72;
    localparam integer SEL_MAX = (DESPREAD_TAPS == 8) ? 108 : ((DESPREAD_TAPS == 32) ? 96 : 88);

    // The loop offset is sampled at the end of the sixth cycle after the
    // last tracking step: three to the tracking output and three in the loop.
    localparam [3:0] DLL_WAIT = 4'd5;

    localparam [3:0] ST_IDLE = 4'd0;
    localparam [3:0] ST_SEED = 4'd1;
    localparam [3:0] ST_BASE = 4'd2;
    localparam [3:0] ST_DIFF = 4'd3;
    localparam [3:0] ST_CLAMP = 4'd4;
    localparam [3:0] ST_ROUND = 4'd5;
    localparam [3:0] ST_POS = 4'd6;
    localparam [3:0] ST_RUN = 4'd7;
    localparam [3:0] ST_WAIT = 4'd8;
    localparam [3:0] ST_JUMP = 4'd9;
    localparam [3:0] ST_DRAIN = 4'd10;

    // 19 scrambler steps per data symbol, first output in bit 18
    function [33:0] scramble;
        input [14:0] start;
        reg   [14:0] lfsr;
        reg          out;
        integer      step;
        begin
            lfsr = start;
            scramble = 34'd0;
            for (step = 0; step < 19; step = step + 1) begin
                out = lfsr[13] ^ lfsr[14];
                scramble[18 - step] = out;
                lfsr = {lfsr[13:0], out};
            end
            scramble[33:19] = lfsr;
        end
    endfunction

    reg  [3:0]         state;
    reg  [39:0]        base_index;
    reg  [39:0]        base_adjust;
    reg  [39:0]        distance;
    reg                chunk_carry;
    reg  [3:0]         chunk;
    reg  [4:0]         shifts_seen;
    reg  [12:0]        start_high_plus;
    reg                distance_fits;
    reg  signed [11:0] offset_delta;
    reg  signed [11:0] rot_sum;
    reg  signed [10:0] jump;
    reg  signed [10:0] jump_less;
    reg  [15:0]        symbols_left;
    reg  [4:0]         groups;
    reg  [3:0]         pre;
    reg  [14:0]        lfsr;
    reg  [2:0]         hop;
    reg  [15:0]        chips;
    reg  [2:0]         next_hop;
    reg  [15:0]        next_chips;
    reg  [10:0]        offset;
    reg  signed [19:0] diff;
    reg  signed [10:0] pos;
    reg  [1:0]         rot;
    reg  [8:0]         sel_lower;
    reg  [8:0]         sel_upper;
    reg  [8:0]         sel_upper_plus;
    reg  [8:0]         start_upper_plus;
    reg  [8:0]         start_upper_carry;
    reg                window;
    reg                tracking;
    reg  [3:0]         group;
    reg                half;
    reg                slot_busy;
    reg  [3:0]         wait_count;

    reg  [33:0] scrambled;
    wire [15:0] chips_reversed;
    wire [7:0]  hop_less_pre;
    wire [10:0] base_chunk;
    wire [10:0] distance_chunk;
    wire        diff_fits;
    wire [10:0] round_low;
    wire [5:0]  start_low;
    reg  [4:0]  track_base;
    wire [2:0]  track_group;
    wire [1:0]  track_rot;
    wire [1:0]  step_rot;
    wire [3:0]  last_group;
    wire signed [18:0] sel_wide;
    wire signed [18:0] lo_limit;
    wire signed [18:0] hi_limit;
    wire        step_ready;
    wire        step_late;
    wire        issue;
    wire signed [17:0] sel;
    wire signed [10:0] pos_near;
    wire signed [10:0] sel_near;
    wire signed [10:0] window_near;
    wire signed [10:0] symbol_near;
    wire signed [10:0] hop_change;

    reg         step_done;
    reg         next_tracking;
    reg  [3:0]  next_group;
    reg         next_half;
    reg  [5:0]  next_off;
    reg  [5:0]  next_less;

    // scrambler outputs

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin : g_reverse
            assign chips_reversed[bit_index] = scrambled[15 - bit_index];
        end
    endgenerate

    // First window position. The start index and the distance to the
    // sample index of stage 0 are formed ten bits a cycle, the sample index
    // taken once and the shifts since then added at the end. The distance's
    // bit 40 is the inverted last carry.
    assign hop_less_pre = {1'b0, scrambled[18:16], 4'b0000} - {4'd0, pre};
    assign base_chunk = {1'b0, base_index[9:0]} + {1'b0, base_adjust[9:0]} + {10'd0, chunk_carry};
    assign distance_chunk = {1'b0, distance[9:0]} + {1'b0, ~base_index[9:0]} + {10'd0, chunk_carry};
    assign diff_fits = ({~chunk_carry, distance[39:18]} == {23{1'b0}}) | ({~chunk_carry, distance[39:18]} == {23{1'b1}});
    assign round_low = {1'b0, diff[9:0]} + 11'd3;
    assign start_low = {1'b0, diff[6:2]} + {1'b0, shifts_seen} + {5'd0, shift};

    // tracking pair starts at span bin pre - 1
    assign track_group = track_base[4:2];
    assign track_rot = track_base[1:0];
    assign step_rot = tracking ? track_rot : rot;
    assign last_group = groups[3:0] - 4'd1;

    // issue when the step's oldest group sits in the allowed stages
    assign sel_wide = {sel[17], sel};
    assign lo_limit = tracking ? TRACK_LO : SPAN_LO;
    assign hi_limit = tracking ? TRACK_HI : SPAN_HI;
    assign step_ready = sel_wide >= lo_limit;
    assign step_late = (state == ST_RUN) & (sel_wide > hi_limit);
    assign issue = (state == ST_RUN) & step_ready & ~step_late & ~slot_busy;

    // next step
    always @* begin
        step_done = 1'b0;
        next_tracking = tracking;
        next_group = group;
        next_half = half;
        next_off = {2'b00, group} + {4'b0000, half, 1'b0};
        next_less = {2'b00, group} + {4'b0000, half, 1'b0} - 6'd1;
        if (DESPREAD_TAPS == 8) begin
            if (!half) begin
                next_half = 1'b1;
                next_off = (tracking ? {3'b000, track_group} : {2'b00, group}) + 6'd2;
                next_less = (tracking ? {3'b000, track_group} : {2'b00, group}) + 6'd1;
            end else if (tracking) begin
                step_done = 1'b1;
            end else if (group == last_group) begin
                next_tracking = 1'b1;
                next_half = 1'b0;
                next_off = {3'b000, track_group};
                next_less = {3'b000, track_group} - 6'd1;
            end else begin
                next_group = group + 4'd1;
                next_half = 1'b0;
                next_off = {2'b00, group} + 6'd1;
                next_less = {2'b00, group};
            end
        end else if (DESPREAD_TAPS == 32) begin
            if (tracking) begin
                step_done = 1'b1;
            end else if ({1'b0, group} + 5'd2 >= groups) begin
                next_tracking = 1'b1;
                next_off = {3'b000, track_group};
                next_less = {3'b000, track_group} - 6'd1;
            end else begin
                next_group = group + 4'd2;
                next_off = {2'b00, group} + 6'd2;
                next_less = {2'b00, group} + 6'd1;
            end
        end else begin
            if (tracking) begin
                step_done = 1'b1;
            end else if (group == last_group) begin
                next_tracking = 1'b1;
                next_off = {3'b000, track_group};
                next_less = {3'b000, track_group} - 6'd1;
            end else begin
                next_group = group + 4'd1;
                next_off = {2'b00, group} + 6'd1;
                next_less = {2'b00, group};
            end
        end
    end

    // upper half plus one of a sign-extended eleven-bit value
    function [8:0] upper_after;
        input [1:0] top;
        begin
            case (top)
                2'b00: upper_after = 9'd1;
                2'b01: upper_after = 9'd2;
                2'b10: upper_after = 9'h1ff;
                default: upper_after = 9'd0;
            endcase
        end
    endfunction

    // Every step, window and symbol start is set while the window sits
    // within a few dozen stages of the taps, so those sums need only eleven
    // bits and are widened by sign.
    assign sel = {sel_upper, sel_lower};
    assign pos_near = pos + {10'd0, shift};
    assign sel_near = shift ? pos - {{5{next_less[5]}}, next_less} : pos - {5'd0, next_off};
    assign window_near = pos_near - 11'sd64;
    assign symbol_near = shift ? pos - jump_less : pos - jump;
    assign hop_change = {6'd0, next_hop, 2'b00} - {6'd0, hop, 2'b00};

    // Scrambler outputs, the tracking pair's place and the distance check are
    // registered ahead of use. The scrambler state, rot and the distance
    // change at least a cycle before they are read.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scrambled <= 34'd0;
            track_base <= 5'd0;
            distance_fits <= 1'b0;
        end else begin
            scrambled <= scramble(lfsr);
            track_base <= {3'b000, rot} + {1'b0, pre} - 5'd1;
            distance_fits <= diff_fits;
        end
    end

    // schedule
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= ST_IDLE;
            base_index <= 40'd0;
            symbols_left <= 16'd0;
            groups <= 5'd0;
            pre <= 4'd0;
            lfsr <= 15'd0;
            hop <= 3'd0;
            chips <= 16'd0;
            next_hop <= 3'd0;
            next_chips <= 16'd0;
            offset <= 11'd0;
            base_adjust <= 40'd0;
            distance <= 40'd0;
            chunk_carry <= 1'b0;
            chunk <= 4'd0;
            shifts_seen <= 5'd0;
            start_high_plus <= 13'd0;
            offset_delta <= 12'sd0;
            rot_sum <= 12'sd0;
            jump <= 11'sd0;
            jump_less <= -11'sd1;
            diff <= 20'sd0;
            pos <= 11'sd0;
            start_upper_plus <= 9'd0;
            start_upper_carry <= 9'd0;
            rot <= 2'd0;
            sel_lower <= 9'd0;
            sel_upper <= 9'd0;
            sel_upper_plus <= 9'd1;
            window <= 1'b0;
            tracking <= 1'b0;
            group <= 4'd0;
            half <= 1'b0;
            slot_busy <= 1'b0;
            wait_count <= 4'd0;
            data_done <= 1'b0;
            late_error <= 1'b0;
        end else begin
            data_done <= 1'b0;
            late_error <= 1'b0;
            slot_busy <= (DESPREAD_TAPS == 32) & issue;
            // The select counts the shifts nine bits at a time, its upper
            // half taking an increment prepared a cycle ahead, since the
            // lower half wraps at most once in 512 cycles. The position is
            // read only with the window near the taps, so eleven bits of it
            // are kept.
            pos <= pos_near;
            sel_lower <= sel_lower + {8'd0, shift};
            sel_upper_plus <= sel_upper + 9'd1;
            if (shift & (&sel_lower)) begin
                sel_upper <= sel_upper_plus;
            end

            if (abort) begin
                state <= ST_IDLE;
            end else begin
                case (state)
                    ST_IDLE: begin
                        if (data_start) begin
                            base_index <= d0_index;
                            symbols_left <= data_symbols;
                            groups <= tmpl_groups;
                            pre <= tmpl_pre;
                            lfsr <= seed;
                            offset <= 11'd0;
                            chunk <= 4'b0001;
                            if (data_symbols == 16'd0) begin
                                data_done <= 1'b1;
                            end else begin
                                state <= ST_SEED;
                            end
                        end
                    end

                    // the registered scrambler output follows the seed a cycle later
                    ST_SEED: begin
                        chunk <= 4'b0000;
                        if (!chunk[0]) begin
                            hop <= scrambled[18:16];
                            chips <= chips_reversed;
                            lfsr <= scrambled[33:19];
                            base_adjust <= {{32{hop_less_pre[7]}}, hop_less_pre};
                            chunk_carry <= 1'b0;
                            chunk <= 4'b0001;
                            state <= ST_BASE;
                        end
                    end

                    // start index plus the hop less the template lead, by chunks
                    ST_BASE: begin
                        base_index <= {base_chunk[9:0], base_index[39:10]};
                        base_adjust <= {{10{base_adjust[39]}}, base_adjust[39:10]};
                        chunk_carry <= base_chunk[10];
                        chunk <= {chunk[2:0], 1'b0};
                        if (chunk[3]) begin
                            distance <= stage0_index;
                            shifts_seen <= {4'd0, shift};
                            chunk_carry <= 1'b1;
                            chunk <= 4'b0001;
                            state <= ST_DIFF;
                        end
                    end

                    ST_DIFF: begin
                        shifts_seen <= shifts_seen + {4'd0, shift};
                        base_index <= {10'd0, base_index[39:10]};
                        distance <= {distance_chunk[9:0], distance[39:10]};
                        chunk_carry <= distance_chunk[10];
                        chunk <= {chunk[2:0], 1'b0};
                        if (chunk[3]) begin
                            chunk <= 4'b0000;
                            state <= ST_CLAMP;
                        end
                    end

                    ST_CLAMP: begin
                        shifts_seen <= shifts_seen + {4'd0, shift};
                        chunk <= 4'b0001;
                        if (chunk[0]) begin
                            diff <= distance_fits ? distance[19:0] : (chunk_carry ? 20'sh3fff0 : 20'shc0000);
                            state <= ST_ROUND;
                        end
                    end

                    // position rounded up to whole groups, by halves
                    ST_ROUND: begin
                        shifts_seen <= shifts_seen + {4'd0, shift};
                        chunk <= {chunk[2:0], 1'b0};
                        if (chunk[0]) begin
                            rot <= 2'd0 - diff[1:0];
                            diff[9:0] <= round_low[9:0];
                            chunk_carry <= round_low[10];
                        end else begin
                            diff[19:10] <= diff[19:10] + {9'd0, chunk_carry};
                            chunk <= 4'b0001;
                            state <= ST_POS;
                        end
                    end

                    ST_POS: begin
                        shifts_seen <= shifts_seen + {4'd0, shift};
                        chunk <= {chunk[2:0], 1'b0};
                        if (chunk[0]) begin
                            start_high_plus <= diff[19:7] + 13'd1;
                        end
                        if (chunk[1]) begin
                            start_upper_plus <= diff[19:11] + 9'd1;
                            start_upper_carry <= start_high_plus[12:4] + 9'd1;
                        end
                        if (chunk[2]) begin
                            pos <= {(start_low[5] ? start_high_plus[5:0] : diff[12:7]), start_low[4:0]};
                            sel_lower <= {(start_low[5] ? start_high_plus[3:0] : diff[10:7]), start_low[4:0]};
                            sel_upper <= start_low[5] ? start_high_plus[12:4] : diff[19:11];
                            sel_upper_plus <= start_low[5] ? start_upper_carry : start_upper_plus;
                            window <= 1'b0;
                            tracking <= 1'b0;
                            group <= 4'd0;
                            half <= 1'b0;
                            state <= ST_RUN;
                        end
                    end

                    ST_RUN: begin
                        if (step_late) begin
                            late_error <= 1'b1;
                            state <= ST_IDLE;
                        end else if (issue) begin
                            tracking <= next_tracking;
                            group <= next_group;
                            half <= next_half;
                            sel_lower <= sel_near[8:0];
                            sel_upper <= {{7{sel_near[10]}}, sel_near[10:9]};
                            sel_upper_plus <= upper_after(sel_near[10:9]);
                            if (step_done) begin
                                tracking <= 1'b0;
                                group <= 4'd0;
                                half <= 1'b0;
                                if (!window) begin
                                    window <= 1'b1;
                                    pos <= window_near;
                                    sel_lower <= window_near[8:0];
                                    sel_upper <= {{7{window_near[10]}}, window_near[10:9]};
                                    sel_upper_plus <= upper_after(window_near[10:9]);
                                end else if (symbols_left == 16'd1) begin
                                    state <= ST_DRAIN;
                                end else begin
                                    symbols_left <= symbols_left - 16'd1;
                                    next_hop <= scrambled[18:16];
                                    next_chips <= chips_reversed;
                                    lfsr <= scrambled[33:19];
                                    wait_count <= DLL_WAIT;
                                    state <= ST_WAIT;
                                end
                            end
                        end
                    end

                    ST_WAIT: begin
                        wait_count <= wait_count - 4'd1;
                        if (wait_count == 4'd0) begin
                            offset <= dll_offset;
                            offset_delta <= {dll_offset[10], dll_offset} - {offset[10], offset};
                            chunk <= 4'b0001;
                            state <= ST_JUMP;
                        end
                    end

                    // next symbol's first window from the last one
                    ST_JUMP: begin
                        chunk <= {chunk[2:0], 1'b0};
                        if (chunk[0]) begin
                            rot_sum <= {10'd0, rot} + offset_delta;
                        end
                        if (chunk[1]) begin
                            jump <= 11'sd64 + hop_change + {rot_sum[11], rot_sum[11:2]};
                            jump_less <= 11'sd63 + hop_change + {rot_sum[11], rot_sum[11:2]};
                            rot <= rot_sum[1:0];
                        end
                        if (chunk[2]) begin
                            pos <= symbol_near;
                            sel_lower <= symbol_near[8:0];
                            sel_upper <= {{7{symbol_near[10]}}, symbol_near[10:9]};
                            sel_upper_plus <= upper_after(symbol_near[10:9]);
                            hop <= next_hop;
                            chips <= next_chips;
                            window <= 1'b0;
                            state <= ST_RUN;
                        end
                    end

                    default: begin
                        if (track_valid & track_window) begin
                            data_done <= 1'b1;
                            state <= ST_IDLE;
                        end
                    end
                endcase
            end
        end
    end

    assign data_busy = (state != ST_IDLE);

    // stage window at the taps
    wire [FLAT_BITS-1:0] flat_i;
    wire [FLAT_BITS-1:0] flat_q;

    generate
        if (DESPREAD_TAPS == 16) begin : g_fixed_taps
            wire [FLAT_BITS-1:0] span_i;
            wire [FLAT_BITS-1:0] span_q;
            wire [FLAT_BITS-1:0] track_i;
            wire [FLAT_BITS-1:0] track_q;
            genvar stage;
            for (stage = 0; stage < WIN_STAGES; stage = stage + 1) begin : g_stage
                assign span_i[12*stage +: 12] = line_i[12*(SPAN_LO-stage) +: 12];
                assign span_q[12*stage +: 12] = line_q[12*(SPAN_LO-stage) +: 12];
                assign track_i[12*stage +: 12] = line_i[12*(TRACK_LO-stage) +: 12];
                assign track_q[12*stage +: 12] = line_q[12*(TRACK_LO-stage) +: 12];
            end
            assign flat_i = tracking ? track_i : span_i;
            assign flat_q = tracking ? track_q : span_q;
        end else begin : g_stage_select
            reg [FLAT_BITS-1:0] pick_i;
            reg [FLAT_BITS-1:0] pick_q;
            integer candidate;
            integer stage;
            always @* begin
                pick_i = {FLAT_BITS{1'b0}};
                pick_q = {FLAT_BITS{1'b0}};
                for (candidate = SEL_MIN; candidate <= SEL_MAX; candidate = candidate + 1) begin
                    for (stage = 0; stage < WIN_STAGES; stage = stage + 1) begin
                        pick_i[12*stage +: 12] = pick_i[12*stage +: 12] | ({12{sel[6:0] == candidate[6:0]}} & line_i[12*(candidate-stage) +: 12]);
                        pick_q[12*stage +: 12] = pick_q[12*stage +: 12] | ({12{sel[6:0] == candidate[6:0]}} & line_q[12*(candidate-stage) +: 12]);
                    end
                end
            end
            assign flat_i = pick_i;
            assign flat_q = pick_q;
        end
    endgenerate

    // rotation by the window's offset within its group
    wire [FLAT_BITS-1:0] rotated_i;
    wire [FLAT_BITS-1:0] rotated_q;

    assign rotated_i = step_rot[1] ? (step_rot[0] ? flat_i >> 9 : flat_i >> 6) : (step_rot[0] ? flat_i >> 3 : flat_i);
    assign rotated_q = step_rot[1] ? (step_rot[0] ? flat_q >> 9 : flat_q >> 6) : (step_rot[0] ? flat_q >> 3 : flat_q);

    // pipeline stage 1: samples and chip signs of the step
    reg                   valid1;
    reg                   tracking1;
    reg                   window1;
    reg  [3:0]            group1;
    reg                   half1;
    reg                   pair1;
    reg                   last1;
    reg                   pair_last1;
    reg  [STEP_CHIPS-1:0] signs1;
    reg  [ROT_BITS-1:0]   samples_i1;
    reg  [ROT_BITS-1:0]   samples_q1;

    wire [STEP_CHIPS-1:0] step_signs;
    wire                  step_pair;

    generate
        if (DESPREAD_TAPS == 8) begin : g_half_signs
            assign step_signs = half ? chips[15:8] : chips[7:0];
        end else begin : g_all_signs
            assign step_signs = chips;
        end
    endgenerate
    assign step_pair = (DESPREAD_TAPS == 32) & ~tracking & ({1'b0, group} + 5'd1 < groups);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid1 <= 1'b0;
            tracking1 <= 1'b0;
            window1 <= 1'b0;
            group1 <= 4'd0;
            half1 <= 1'b0;
            pair1 <= 1'b0;
            last1 <= 1'b0;
            pair_last1 <= 1'b0;
            signs1 <= {STEP_CHIPS{1'b0}};
            samples_i1 <= {ROT_BITS{1'b0}};
            samples_q1 <= {ROT_BITS{1'b0}};
        end else begin
            valid1 <= issue & ~abort;
            tracking1 <= tracking;
            window1 <= window;
            group1 <= group;
            half1 <= half;
            pair1 <= step_pair;
            last1 <= (group == last_group);
            pair_last1 <= (group + 4'd1 == last_group);
            signs1 <= step_signs;
            samples_i1 <= rotated_i[ROT_BITS-1:0];
            samples_q1 <= rotated_q[ROT_BITS-1:0];
        end
    end

    // pipeline stage 2: sums of eight chips
    reg                   valid2;
    reg                   tracking2;
    reg                   window2;
    reg  [3:0]            group2;
    reg                   half2;
    reg                   pair2;
    reg                   last2;
    reg                   pair_last2;
    reg  [4:0]            sign_count2;
    reg  [7*STEP_BINS*HALVES-1:0] partial_i2;
    reg  [7*STEP_BINS*HALVES-1:0] partial_q2;

    reg  [7*STEP_BINS*HALVES-1:0] partial_i;
    reg  [7*STEP_BINS*HALVES-1:0] partial_q;
    reg  [4:0]            sign_count;
    reg  [6:0]            sum_i;
    reg  [6:0]            sum_q;
    reg  [2:0]            sample_i;
    reg  [2:0]            sample_q;
    reg                   sign;
    integer               lane;
    integer               part;
    integer               chip;
    integer               out_lane;
    integer               out_part;

    always @* begin
        sign_count = 5'd0;
        for (chip = 0; chip < STEP_CHIPS; chip = chip + 1) begin
            sign_count = sign_count + {4'd0, signs1[chip]};
        end
        partial_i = {7*STEP_BINS*HALVES{1'b0}};
        partial_q = {7*STEP_BINS*HALVES{1'b0}};
        for (lane = 0; lane < STEP_BINS; lane = lane + 1) begin
            for (part = 0; part < HALVES; part = part + 1) begin
                sum_i = 7'd0;
                sum_q = 7'd0;
                for (chip = 0; chip < 8; chip = chip + 1) begin
                    sign = signs1[8*part + chip];
                    // a negated chip adds the ones' complement here and its one through sign_count
                    sample_i = samples_i1[3*(lane + 8*part + chip) +: 3] ^ {3{sign}};
                    sample_q = samples_q1[3*(lane + 8*part + chip) +: 3] ^ {3{sign}};
                    sum_i = sum_i + {{4{sample_i[2]}}, sample_i};
                    sum_q = sum_q + {{4{sample_q[2]}}, sample_q};
                end
                partial_i[7*(lane*HALVES + part) +: 7] = sum_i;
                partial_q[7*(lane*HALVES + part) +: 7] = sum_q;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid2 <= 1'b0;
            tracking2 <= 1'b0;
            window2 <= 1'b0;
            group2 <= 4'd0;
            half2 <= 1'b0;
            pair2 <= 1'b0;
            last2 <= 1'b0;
            pair_last2 <= 1'b0;
            sign_count2 <= 5'd0;
            partial_i2 <= {7*STEP_BINS*HALVES{1'b0}};
            partial_q2 <= {7*STEP_BINS*HALVES{1'b0}};
        end else begin
            valid2 <= valid1 & ~abort;
            tracking2 <= tracking1;
            window2 <= window1;
            group2 <= group1;
            half2 <= half1;
            pair2 <= pair1;
            last2 <= last1;
            pair_last2 <= pair_last1;
            sign_count2 <= sign_count;
            partial_i2 <= partial_i;
            partial_q2 <= partial_q;
        end
    end

    // pipeline stage 3: despread values
    reg  [8*STEP_BINS-1:0] z_i;
    reg  [8*STEP_BINS-1:0] z_q;
    reg  [31:0]            held_i;
    reg  [31:0]            held_q;
    reg  [7:0]             lane_i;
    reg  [7:0]             lane_q;
    wire                   first_out;
    wire                   track_out;
    wire                   hold_half;

    always @* begin
        for (out_lane = 0; out_lane < STEP_BINS; out_lane = out_lane + 1) begin
            lane_i = {3'b000, sign_count2};
            lane_q = {3'b000, sign_count2};
            for (out_part = 0; out_part < HALVES; out_part = out_part + 1) begin
                lane_i = lane_i + {partial_i2[7*(out_lane*HALVES + out_part) + 6], partial_i2[7*(out_lane*HALVES + out_part) +: 7]};
                lane_q = lane_q + {partial_q2[7*(out_lane*HALVES + out_part) + 6], partial_q2[7*(out_lane*HALVES + out_part) +: 7]};
            end
            if ((DESPREAD_TAPS == 8) && (out_lane < 4)) begin
                lane_i = lane_i + (held_i[8*out_lane +: 8] & {8{half2}});
                lane_q = lane_q + (held_q[8*out_lane +: 8] & {8{half2}});
            end
            z_i[8*out_lane +: 8] = lane_i;
            z_q[8*out_lane +: 8] = lane_q;
        end
    end

    // the first half of an eight-tap step waits here for the second
    assign hold_half = (DESPREAD_TAPS == 8) & valid2 & ~half2;
    assign first_out = valid2 & ~tracking2 & ((DESPREAD_TAPS != 8) | half2);
    assign track_out = valid2 & tracking2 & ((DESPREAD_TAPS != 8) | half2);

    reg        second_valid;
    reg        second_window;
    reg  [3:0] second_group;
    reg        second_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_i <= 32'd0;
            held_q <= 32'd0;
            second_valid <= 1'b0;
            second_window <= 1'b0;
            second_group <= 4'd0;
            second_last <= 1'b0;
            zs_valid <= 1'b0;
            zs_window <= 1'b0;
            zs_group <= 4'd0;
            zs_last <= 1'b0;
            zs_i <= 32'd0;
            zs_q <= 32'd0;
            track_valid <= 1'b0;
            track_window <= 1'b0;
            track_early_i <= 8'd0;
            track_early_q <= 8'd0;
            track_late_i <= 8'd0;
            track_late_q <= 8'd0;
        end else begin
            if (DESPREAD_TAPS == 32) begin
                held_i <= z_i[8*STEP_BINS-1:8*STEP_BINS-32];
                held_q <= z_q[8*STEP_BINS-1:8*STEP_BINS-32];
            end else if (hold_half) begin
                held_i <= z_i[31:0];
                held_q <= z_q[31:0];
            end

            second_valid <= first_out & pair2 & ~abort;
            second_window <= window2;
            second_group <= group2 + 4'd1;
            second_last <= pair_last2;

            zs_valid <= (first_out | second_valid) & ~abort;
            if (second_valid) begin
                zs_window <= second_window;
                zs_group <= second_group;
                zs_last <= second_last;
                zs_i <= held_i;
                zs_q <= held_q;
            end else begin
                zs_window <= window2;
                zs_group <= group2;
                zs_last <= last2;
                zs_i <= z_i[31:0];
                zs_q <= z_q[31:0];
            end

            track_valid <= track_out & ~abort;
            track_window <= window2;
            track_early_i <= z_i[7:0];
            track_early_q <= z_q[7:0];
            track_late_i <= z_i[23:16];
            track_late_q <= z_q[23:16];
        end
    end

    // the template read is issued two cycles ahead of each group
    assign zs_lead = (valid1 & ~tracking1 & ((DESPREAD_TAPS != 8) | half1)) | (valid2 & pair2 & ~tracking2);
    assign zs_lead_group = (valid2 & pair2 & ~tracking2) ? group2 + 4'd1 : group1;

`ifndef SYNTHESIS
    // window checks for simulation
    wire        first_step = issue & ~abort & ~tracking & (group == 4'd0) & ~half;
    reg         window_open;
    reg  [10:0] window_offset;
    reg  [1:0]  window_rot;
    reg  [3:0]  since_track;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_open <= 1'b0;
            window_offset <= 11'd0;
            window_rot <= 2'd0;
            since_track <= 4'd15;
        end else begin
            if (abort | (issue & step_done)) begin
                window_open <= 1'b0;
            end else if (first_step) begin
                window_open <= 1'b1;
                window_offset <= offset;
                window_rot <= rot;
            end
            if (track_valid) begin
                since_track <= 4'd1;
            end else if (since_track != 4'd15) begin
                since_track <= since_track + 4'd1;
            end
        end
    end

    // every step of a window is taken at the offset of its first step
    always @(posedge clk) begin
        if (rst_n && window_open && issue && !abort) begin
            assert (offset == window_offset && rot == window_rot)
                else $error("despreader: window offset changed inside a window (offset %0d rot %0d, window began at offset %0d rot %0d)",
                    offset, rot, window_offset, window_rot);
        end
    end

    // A window's first bin leaves at least six cycles after the tracking
    // output before it, the most that the loop takes to apply its offset.
    always @(posedge clk) begin
        if (rst_n && zs_valid && zs_group == 4'd0) begin
            assert (since_track >= 4'd6)
                else $error("despreader: first bin of a window %0d cycles after a tracking output, under six", since_track);
        end
    end
`endif

endmodule
