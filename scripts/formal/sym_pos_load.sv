module sym_pos_load (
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

    // sym_pos of the original unit, with its reset, beside the mutated unit's own
    wire [12:0] step = u_mutant.step;
    wire        position_bit = u_mutant.position_bit;
    reg         original_sym_pos;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            original_sym_pos <= 1'b0;
        end else if (!(abort | data_start | phase_load_real | phase_load_imag) && step[12]) begin
            original_sym_pos <= position_bit;
        end
    end

    // The steps are one-hot, and the mutant holds the decided position in the
    // last step. Both make the comparison inductive. The spoiled task leaves
    // them out, so that its search ends on the comparison itself.
`ifndef SPOILED
    always @(posedge clk) begin
        if (rst_n) begin
            assert ((step & (step - 13'd1)) == 13'd0);
            if (step[12]) begin
                assert (sym_pos == position_bit);
            end
        end
    end
`endif

    // reception control reads sym_pos only with sym_valid
    always @(posedge clk) begin
        if (rst_n && sym_valid) begin
            assert (sym_pos == original_sym_pos);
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
