module error_high_load (
    input wire           clk,
    input wire           rst_n,
    input wire           scan_en,
    input wire           build_start,
    input wire           half,
    input wire [8:0]     fp_bin,
    input wire [4:0]     tmpl_groups,
    input wire [3:0]     tmpl_pre,
    input wire           abort,
    input wire           rd_grant,
    input wire           rd_data_valid,
    input wire [127:0]   rd_data,
    input wire           zs_lead,
    input wire [3:0]     zs_lead_group,
    input wire           zs_valid,
    input wire           zs_window,
    input wire [3:0]     zs_group,
    input wire           zs_last,
    input wire [31:0]    zs_i,
    input wire [31:0]    zs_q,
    input wire           phase_track,
    input wire [10:0]    phase_value,
    input wire           phase_load_real,
    input wire           phase_load_imag,
    input wire           data_start
);

    reg started = 1'b0;

    always @(posedge clk) begin
        started <= 1'b1;
    end

    always @(*) begin
        if (!started) begin
            assume (!rst_n);
        end
    end

    // cycles since window 1's last group entered the unit, 1 in the cycle after it, stopping at 31
    wire       window1_last = zs_valid & zs_window & zs_last;
    reg  [4:0] since_last = 5'd31;

    always @(posedge clk) begin
        if (window1_last) begin
            since_last <= 5'd1;
        end else if (since_last != 5'd31) begin
            since_last <= since_last + 5'd1;
        end
    end

    // Window 1 of the next symbol comes a symbol later, at least 99 cycles,
    // so its last group never meets a decision.
    always @(*) begin
        if (started && window1_last) begin
            assume (since_last >= 5'd26);
        end
    end

    wire           rd_req;
    wire [7:0]     rd_addr;
    wire           build_done;
    wire           building;
    wire           sym_valid;
    wire           sym_pos;
    wire           sym_pol;

    template_unit_mutant u_mutant (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .build_start(build_start),
        .half(half),
        .fp_bin(fp_bin),
        .tmpl_groups(tmpl_groups),
        .tmpl_pre(tmpl_pre),
        .abort(abort),
        .rd_req(rd_req),
        .rd_addr(rd_addr),
        .rd_grant(rd_grant),
        .rd_data_valid(rd_data_valid),
        .rd_data(rd_data),
        .build_done(build_done),
        .building(building),
        .zs_lead(zs_lead),
        .zs_lead_group(zs_lead_group),
        .zs_valid(zs_valid),
        .zs_window(zs_window),
        .zs_group(zs_group),
        .zs_last(zs_last),
        .zs_i(zs_i),
        .zs_q(zs_q),
        .phase_track(phase_track),
        .phase_value(phase_value),
        .phase_load_real(phase_load_real),
        .phase_load_imag(phase_load_imag),
        .data_start(data_start),
        .sym_valid(sym_valid),
        .sym_pos(sym_pos),
        .sym_pol(sym_pol)
    );

    // error_high_imag of the original unit, loaded only in its own step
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

    wire [12:0] step = u_mutant.step;
    wire [2:0]  step_count = u_mutant.step_count;
    wire [19:0] target_imag = u_mutant.target_imag;
    wire [19:0] phase_wide_imag = u_mutant.phase_wide_imag;
    wire [1:0]  error_carry_imag = u_mutant.error_carry_imag;
    wire        held = abort | data_start | phase_load_real | phase_load_imag;
    reg  [8:0]  original_error_high_imag;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            original_error_high_imag <= 9'd0;
        end else if (!held && step[ERROR_HIGH]) begin
            original_error_high_imag <= target_imag[19:11] + ~phase_wide_imag[19:11] + {7'd0, error_carry_imag};
        end
    end

    // The steps are one-hot and each runs a fixed number of cycles after
    // window 1's last group, which makes the comparison inductive.
    always @(posedge clk) begin
        if (rst_n && started) begin
            assert ((step & (step - 13'd1)) == 13'd0);
            if (u_mutant.lane_valid && u_mutant.lane_window && u_mutant.lane_last) assert (since_last == 5'd1);
            if (u_mutant.group_valid && u_mutant.group_window && u_mutant.group_last) assert (since_last == 5'd2);
            if (u_mutant.decide_early) assert (since_last == 5'd3);
            if (u_mutant.decide_wait) assert (since_last == 5'd4);
            if (u_mutant.decide) assert (since_last == 5'd5);
            if (step[COMPARE_LOW]) assert (since_last == 5'd6);
            if (step[COMPARE_MIDDLE]) assert (since_last == 5'd7);
            if (step[COMPARE_HIGH]) assert (since_last == 5'd8);
            if (step[CHOOSE]) assert (since_last == 5'd9);
            if (step[MULTIPLY]) assert (since_last == 5'd17 - {2'd0, step_count});
            if (step[SIGN_LOW]) assert (since_last == 5'd18);
            if (step[SIGN_HIGH]) assert (since_last == 5'd19);
            if (step[NEGATE]) assert (since_last == 5'd20);
            if (step[ERROR_LOW]) assert (since_last == 5'd21);
            if (step[ERROR_HIGH]) assert (since_last == 5'd22);
            if (step[WAIT]) assert (since_last == 5'd23);
            if (step[UPDATE_LOW]) assert (since_last == 5'd24);
            if (step[UPDATE_HIGH]) assert (since_last == 5'd25);
        end
    end

    // the register is read in the update steps alone
    always @(posedge clk) begin
        if (rst_n && !held && (step[UPDATE_LOW] || step[UPDATE_HIGH])) begin
            assert (u_mutant.error_high_imag == original_error_high_imag);
        end
    end

endmodule

// the template memory's macro, its read data free in every cycle
module RM_IHPSG13_1P_256x32_c2_bm_bist (
    input  wire        A_CLK,
    input  wire        A_MEN,
    input  wire        A_WEN,
    input  wire        A_REN,
    input  wire [7:0]  A_ADDR,
    input  wire [31:0] A_DIN,
    input  wire        A_DLY,
    output wire [31:0] A_DOUT,
    input  wire [31:0] A_BM,
    input  wire        A_BIST_CLK,
    input  wire        A_BIST_EN,
    input  wire        A_BIST_MEN,
    input  wire        A_BIST_WEN,
    input  wire        A_BIST_REN,
    input  wire [7:0]  A_BIST_ADDR,
    input  wire [31:0] A_BIST_DIN,
    input  wire [31:0] A_BIST_BM
);

    (* anyseq *) reg [31:0] data;

    assign A_DOUT = data;

endmodule
