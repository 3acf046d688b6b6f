module loop_check (
    input wire          clk,
    input wire          shift,
    input wire [1451:0] line_i,
    input wire [1451:0] line_q,
    input wire [7:0]    early_i,
    input wire [7:0]    early_q,
    input wire [7:0]    late_i,
    input wire [7:0]    late_q,
    input wire          data_start,
    input wire [39:0]   d0_index,
    input wire [15:0]   data_symbols,
    input wire [4:0]    tmpl_groups,
    input wire [3:0]    tmpl_pre,
    input wire [14:0]   seed,
    input wire          abort,
    input wire          dll_enable,
    input wire [15:0]   dll_thresh,
    input wire [39:0]   stage0_index
);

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

    reg         rst_n = 1'b0;
    reg         started = 1'b0;

    always @(posedge clk) begin
        rst_n <= 1'b1;
        started <= rst_n;
    end

    wire        zs_lead;
    wire [3:0]  zs_lead_group;
    wire        zs_valid;
    wire        zs_window;
    wire [3:0]  zs_group;
    wire        zs_last;
    wire [31:0] zs_i;
    wire [31:0] zs_q;
    wire        track_valid;
    wire        track_window;
    wire [7:0]  track_early_i;
    wire [7:0]  track_early_q;
    wire [7:0]  track_late_i;
    wire [7:0]  track_late_q;
    wire        data_busy;
    wire        data_done;
    wire        late_error;
    wire [10:0] dll_offset;
    wire        dll_apply;

    despreader u_despreader (
        .clk(clk),
        .rst_n(rst_n),
        .line_i(line_i),
        .line_q(line_q),
        .shift(shift),
        .stage0_index(stage0_index),
        .data_start(data_start),
        .d0_index(d0_index),
        .data_symbols(data_symbols),
        .tmpl_groups(tmpl_groups),
        .tmpl_pre(tmpl_pre),
        .seed(seed),
        .abort(abort),
        .dll_offset(dll_offset),
        .dll_apply(dll_apply),
        .zs_lead(zs_lead),
        .zs_lead_group(zs_lead_group),
        .zs_valid(zs_valid),
        .zs_window(zs_window),
        .zs_group(zs_group),
        .zs_last(zs_last),
        .zs_i(zs_i),
        .zs_q(zs_q),
        .track_valid(track_valid),
        .track_window(track_window),
        .track_early_i(track_early_i),
        .track_early_q(track_early_q),
        .track_late_i(track_late_i),
        .track_late_q(track_late_q),
        .data_busy(data_busy),
        .data_done(data_done),
        .late_error(late_error)
    );

    // The loop takes free tracking values, which a free delay line gives
    // anyway, and keeps the despreader's tracking pulses.
    dll u_dll (
        .clk(clk),
        .rst_n(rst_n),
        .dll_enable(dll_enable),
        .dll_thresh(dll_thresh),
        .data_start(data_start),
        .track_valid(track_valid),
        .track_window(track_window),
        .track_early_i(early_i),
        .track_early_q(early_q),
        .track_late_i(late_i),
        .track_late_q(late_q),
        .dll_offset(dll_offset),
        .dll_apply(dll_apply)
    );

    wire [3:0]  state = u_despreader.state;
    wire [10:0] offset = u_despreader.offset;
    wire [1:0]  rot = u_despreader.rot;

    // settings as the reception control gives them
    always @(posedge clk) begin
        if (!rst_n) begin
            assume (!data_start);
        end
        if (data_start) begin
            assume (state == ST_IDLE);
            assume (data_symbols >= 16'd2);
        end
        assume (tmpl_groups >= 5'd1 && tmpl_groups <= 5'd16);
        assume (tmpl_pre >= 4'd1);
        if (started && data_busy) begin
            assume (data_symbols == $past(data_symbols));
            assume (tmpl_groups == $past(tmpl_groups));
            assume (tmpl_pre == $past(tmpl_pre));
            assume (dll_thresh == $past(dll_thresh));
        end
        if (started) begin
            assume (dll_enable == $past(dll_enable));
        end
    end

    // a window 1 whose symbol is followed by another, checked six cycles on
    reg  [5:0] pending = 6'd0;

    always @(posedge clk) begin
        if (!rst_n || abort) begin
            pending <= 6'd0;
        end else begin
            pending <= {pending[4:0], track_valid & track_window & (state == ST_WAIT)};
        end
    end

    // The tracking output of window 1 and its path through the loop, stage
    // by stage against the despreader's wait, which makes the latency check
    // hold by induction. A check k cycles after the tracking output finds the
    // wait at DLL_WAIT - 3 - k, or, once it has ended, the new offset taken
    // and the next symbol's start in its matching chunk.
    wire [3:0] dll_wait = u_despreader.DLL_WAIT;
    wire [3:0] wait_count = u_despreader.wait_count;
    wire [3:0] chunk = u_despreader.chunk;
    wire       step1 = u_despreader.valid1 & u_despreader.tracking1 & u_despreader.window1;
    wire       step2 = u_despreader.valid2 & u_despreader.tracking2 & u_despreader.window2;
    wire       step3 = track_valid & track_window;
    wire       step4 = u_dll.energy_valid;
    wire       step5 = u_dll.err_valid;
    wire       between = (state == ST_IDLE) | (state == ST_DRAIN) | (state == ST_SEED) | (state == ST_BASE);

    integer    check;
    integer    slot;

    always @(posedge clk) begin
        if (rst_n && started) begin
            if (step1) assert (between || (state == ST_WAIT && wait_count == dll_wait));
            if (step2) assert (between || (state == ST_WAIT && wait_count == dll_wait - 4'd1));
            if (step3) assert (between || (state == ST_WAIT && wait_count == dll_wait - 4'd2));
            if (step4) assert (between || (state == ST_WAIT && wait_count == dll_wait - 4'd3));
            if (step5) assert (between || (state == ST_WAIT && wait_count == dll_wait - 4'd4));
            if (state == ST_WAIT) assert (wait_count <= dll_wait);
            if (state == ST_JUMP) assert (chunk == 4'b0001 || chunk == 4'b0010 || chunk == 4'b0100 || chunk == 4'b1000);
            for (check = 0; check < 5; check = check + 1) begin
                slot = dll_wait - 3 - check;
                if (pending[check] && slot >= 0) assert (state == ST_WAIT && wait_count == slot);
                if (pending[check] && slot < 0) assert (state == ST_JUMP && chunk == (4'b0001 << (-slot - 1)) && offset == dll_offset);
            end
        end
    end

    always @(posedge clk) begin
        if (rst_n) begin
            // latency: the loop's new offset is at the tap select within six cycles
            if (pending[5] && !abort) begin
                assert (offset == dll_offset);
            end

            // alignment: nothing moves the window while it passes the taps
            if (started && state == ST_RUN && $past(state) == ST_RUN) begin
                assert (offset == $past(offset));
                assert (rot == $past(rot));
            end
        end
    end

    // Spacing. A tracking step enters the pipeline three cycles before its
    // output, as every step does, so the cycles from a tracking step to the
    // next window's first step equal those from the tracking output to that
    // window's first bin. Both counts read 1 in the cycle after the event and
    // stop at 15.
    wire        issue = u_despreader.issue & ~abort;
    wire        tracking = u_despreader.tracking;
    wire        window = u_despreader.window;
    wire [3:0]  group = u_despreader.group;
    wire [17:0] sel = u_despreader.sel;
    wire [10:0] pos = u_despreader.pos;
    wire [8:0]  sel_lower = u_despreader.sel_lower;
    wire [8:0]  sel_upper = u_despreader.sel_upper;
    wire [8:0]  sel_upper_plus = u_despreader.sel_upper_plus;
    wire [4:0]  track_base = u_despreader.track_base;
    wire [3:0]  pre = u_despreader.pre;
    wire [4:0]  groups = u_despreader.groups;
    wire        first_pending = (state == ST_RUN) & ~tracking & (group == 4'd0);
    wire [10:0] step_group = tracking ? {8'd0, track_base[4:2]} : {7'd0, group};
    reg  [3:0]  since_step = 4'd15;
    reg  [3:0]  since_output = 4'd15;

    always @(posedge clk) begin
        if (issue & tracking) begin
            since_step <= 4'd1;
        end else if (since_step != 4'd15) begin
            since_step <= since_step + 4'd1;
        end
        if (track_valid) begin
            since_output <= 4'd1;
        end else if (since_output != 4'd15) begin
            since_output <= since_output + 4'd1;
        end
    end

    // The select and the position agree in their low eleven bits, window 1
    // starts 64 groups behind window 0's tracking group, and the data phase's
    // set-up and the symbol's wait and jump take a cycle each step. The
    // spoiled task leaves these out, so that its search ends on the spacing.
`ifndef SPOILED
    always @(posedge clk) begin
        if (rst_n && started) begin
            assert (sel_upper_plus == sel_upper + 9'd1 || sel_lower == 9'd0);
            assert ({1'b0, since_output} + 5'd3 >= {1'b0, since_step});
            if (state != ST_IDLE) assert (groups >= 5'd1 && groups <= 5'd16 && pre >= 4'd1);
            if (state == ST_RUN) begin
                assert ({1'b0, group} < groups);
                assert (sel[10:0] + step_group == pos);
                assert (track_base == {3'b000, rot} + {1'b0, pre} - 5'd1);
            end
            if (state == ST_WAIT || state == ST_JUMP) assert (!tracking && group == 4'd0);
            if (state == ST_WAIT) assert (since_step == dll_wait + 4'd1 - wait_count);
            if (state == ST_JUMP) assert ((chunk == 4'b0001 && since_step == 4'd7) || (chunk == 4'b0010 && since_step == 4'd8)
                || (chunk == 4'b0100 && since_step == 4'd9));
            if (state == ST_SEED) assert (since_step >= 4'd3);
            if (state == ST_BASE) assert (since_step >= 4'd4);
            if (state == ST_DIFF) assert (since_step >= 4'd5);
            if (state == ST_CLAMP) assert (since_step >= 4'd6);
            if (state == ST_ROUND) assert (since_step >= 4'd7);
            if (state == ST_POS) assert (since_step >= 4'd8);
            if (first_pending && !window) assert (since_step >= 4'd9);
            if (first_pending && window && since_step != 4'd15) assert ($signed(sel) <= $signed({14'd0, since_step}) + 18'sd28);
        end
    end
`endif

    // the first bin of every window leaves at least six cycles after the last tracking output
    always @(posedge clk) begin
        if (rst_n && started && zs_valid && zs_group == 4'd0) begin
            assert (since_output >= 4'd6);
        end
    end

endmodule
