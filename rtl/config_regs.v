module config_regs (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        cfg_wr,
    input  wire [7:0]  cfg_addr,
    input  wire [31:0] cfg_wdata,
    input  wire [7:0]  rd_addr,
    output reg  [31:0] rd_data,
    input  wire [2:0]  status_state,
    input  wire        status_lost,
    input  wire        status_error,
    input  wire [7:0]  status_event,
    input  wire [10:0] status_dll_offset,
    input  wire        malformed,
    input  wire        dropped,
    output reg         rx_enable,
    output reg         dump_on_detect,
    output reg         dump_every_half,
    output reg         dll_enable,
    output reg         phase_track,
    output reg  [1:0]  fe_ctrl,
    output reg  [30:0] code_pos,
    output reg  [30:0] code_neg,
    output reg  [8:0]  acc_symbols,
    output reg  [7:0]  peak_ratio,
    output reg  [7:0]  fp_ratio,
    output reg  [6:0]  noise_gap,
    output reg  [5:0]  search_len,
    output reg  [16:0] peak_min,
    output reg  [15:0] sfd_pattern,
    output reg  [4:0]  sfd_len,
    output reg  [7:0]  sfd_timeout,
    output reg  [15:0] data_symbols,
    output reg  [15:0] data_offset,
    output reg  [4:0]  tmpl_groups,
    output reg  [3:0]  tmpl_pre,
    output reg  [14:0] scr_seed,
    output reg  [15:0] dll_thresh
);

    localparam ADDR_CTRL = 8'h00;
    localparam ADDR_CODE_POS = 8'h01;
    localparam ADDR_CODE_NEG = 8'h02;
    localparam ADDR_ACC = 8'h03;
    localparam ADDR_LE = 8'h04;
    localparam ADDR_PEAK_MIN = 8'h05;
    localparam ADDR_SFD = 8'h06;
    localparam ADDR_DATA = 8'h07;
    localparam ADDR_TEMPLATE = 8'h08;
    localparam ADDR_SCRAMBLER = 8'h09;
    localparam ADDR_DLL = 8'h0a;
    localparam ADDR_STATUS = 8'h10;
    localparam ADDR_ERRORS = 8'h11;
    localparam ADDR_ID = 8'h12;
    localparam ADDR_REV = 8'h13;

    // release 2.1
    localparam [7:0] RELEASE = 8'h30;

    wire       config_addr;
    wire       rejected;
    wire       accepted;
    wire [8:0] acc_value;
    wire [6:0] gap_value;
    wire [5:0] search_value;
    wire [4:0] sfd_len_value;
    wire [7:0] timeout_value;
    wire [15:0] offset_value;
    wire [4:0] groups_value;
    wire [3:0] pre_value;
    wire [14:0] seed_value;

    reg  [7:0] malformed_count;
    reg  [7:0] rejected_count;
    reg  [7:0] dropped_count;

    // configuration is locked while a reception runs
    assign config_addr = (cfg_addr >= ADDR_CODE_POS) & (cfg_addr <= ADDR_DLL);
    assign rejected = cfg_wr & config_addr & rx_enable;
    assign accepted = cfg_wr & ~rx_enable;

    // clamped fields
    assign acc_value = (cfg_wdata[8:0] < 9'd16) ? 9'd16 : (cfg_wdata[8:0] > 9'd256) ? 9'd256 : cfg_wdata[8:0];
    assign gap_value = (cfg_wdata[22:16] > 7'd123) ? 7'd123 : cfg_wdata[22:16];
    assign search_value = (cfg_wdata[29:24] == 6'd0) ? 6'd1 : (cfg_wdata[29:24] > 6'd32) ? 6'd32 : cfg_wdata[29:24];
    assign sfd_len_value = (cfg_wdata[20:16] < 5'd4) ? 5'd4 : (cfg_wdata[20:16] > 5'd16) ? 5'd16 : cfg_wdata[20:16];
    assign timeout_value = (cfg_wdata[31:24] == 8'd0) ? 8'd1 : cfg_wdata[31:24];
    assign offset_value = (cfg_wdata[31:16] < 16'd496) ? 16'd496 : cfg_wdata[31:16];
    assign groups_value = (cfg_wdata[4:0] == 5'd0) ? 5'd1 : (cfg_wdata[4:0] > 5'd16) ? 5'd16 : cfg_wdata[4:0];
    assign pre_value = (cfg_wdata[11:8] == 4'd0) ? 4'd1 : cfg_wdata[11:8];
    assign seed_value = (cfg_wdata[14:0] == 15'd0) ? 15'd1 : cfg_wdata[14:0];

    // control register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_enable <= 1'b0;
            dump_on_detect <= 1'b0;
            dump_every_half <= 1'b0;
            dll_enable <= 1'b1;
            phase_track <= 1'b1;
            fe_ctrl <= 2'b00;
        end else if (cfg_wr & (cfg_addr == ADDR_CTRL)) begin
            rx_enable <= cfg_wdata[0];
            dump_on_detect <= cfg_wdata[1];
            dump_every_half <= cfg_wdata[2];
            dll_enable <= cfg_wdata[3];
            phase_track <= cfg_wdata[4];
            fe_ctrl <= cfg_wdata[9:8];
        end
    end

    // reception settings, one clock gate per register address

    // Every gate is open while rst_n is low. The simulator then applies a
    // reset that has no falling edge, as the core reset has at power-up.
    wire code_pos_clk;

    clock_gate u_code_pos_gate (
        .clk(clk),
        .enable(~rst_n | (accepted & (cfg_addr == ADDR_CODE_POS))),
        .scan_en(scan_en),
        .gated_clk(code_pos_clk)
    );

    always @(posedge code_pos_clk or negedge rst_n) begin
        if (!rst_n) begin
            code_pos <= 31'd0;
        end else begin
            code_pos <= cfg_wdata[30:0];
        end
    end

    wire code_neg_clk;

    clock_gate u_code_neg_gate (
        .clk(clk),
        .enable(~rst_n | (accepted & (cfg_addr == ADDR_CODE_NEG))),
        .scan_en(scan_en),
        .gated_clk(code_neg_clk)
    );

    always @(posedge code_neg_clk or negedge rst_n) begin
        if (!rst_n) begin
            code_neg <= 31'd0;
        end else begin
            code_neg <= cfg_wdata[30:0];
        end
    end

    wire acc_clk;

    clock_gate u_acc_gate (
        .clk(clk),
        .enable(~rst_n | (accepted & (cfg_addr == ADDR_ACC))),
        .scan_en(scan_en),
        .gated_clk(acc_clk)
    );

    always @(posedge acc_clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_symbols <= 9'd64;
        end else begin
            acc_symbols <= acc_value;
        end
    end

    wire le_clk;

    clock_gate u_le_gate (
        .clk(clk),
        .enable(~rst_n | (accepted & (cfg_addr == ADDR_LE))),
        .scan_en(scan_en),
        .gated_clk(le_clk)
    );

    always @(posedge le_clk or negedge rst_n) begin
        if (!rst_n) begin
            peak_ratio <= 8'h30;
            fp_ratio <= 8'h30;
            noise_gap <= 7'h20;
            search_len <= 6'h08;
        end else begin
            peak_ratio <= cfg_wdata[7:0];
            fp_ratio <= cfg_wdata[15:8];
            noise_gap <= gap_value;
            search_len <= search_value;
        end
    end

    wire peak_min_clk;

    clock_gate u_peak_min_gate (
        .clk(clk),
        .enable(~rst_n | (accepted & (cfg_addr == ADDR_PEAK_MIN))),
        .scan_en(scan_en),
        .gated_clk(peak_min_clk)
    );

    always @(posedge peak_min_clk or negedge rst_n) begin
        if (!rst_n) begin
            peak_min <= 17'd256;
        end else begin
            peak_min <= cfg_wdata[16:0];
        end
    end

    wire sfd_clk;

    clock_gate u_sfd_gate (
        .clk(clk),
        .enable(~rst_n | (accepted & (cfg_addr == ADDR_SFD))),
        .scan_en(scan_en),
        .gated_clk(sfd_clk)
    );

    always @(posedge sfd_clk or negedge rst_n) begin
        if (!rst_n) begin
            sfd_pattern <= 16'h00b4;
            sfd_len <= 5'd8;
            sfd_timeout <= 8'h40;
        end else begin
            sfd_pattern <= cfg_wdata[15:0];
            sfd_len <= sfd_len_value;
            sfd_timeout <= timeout_value;
        end
    end

    wire data_clk;

    clock_gate u_data_gate (
        .clk(clk),
        .enable(~rst_n | (accepted & (cfg_addr == ADDR_DATA))),
        .scan_en(scan_en),
        .gated_clk(data_clk)
    );

    always @(posedge data_clk or negedge rst_n) begin
        if (!rst_n) begin
            data_symbols <= 16'h0010;
            data_offset <= 16'h01f0;
        end else begin
            data_symbols <= cfg_wdata[15:0];
            data_offset <= offset_value;
        end
    end

    wire template_clk;

    clock_gate u_template_gate (
        .clk(clk),
        .enable(~rst_n | (accepted & (cfg_addr == ADDR_TEMPLATE))),
        .scan_en(scan_en),
        .gated_clk(template_clk)
    );

    always @(posedge template_clk or negedge rst_n) begin
        if (!rst_n) begin
            tmpl_groups <= 5'd8;
            tmpl_pre <= 4'd4;
        end else begin
            tmpl_groups <= groups_value;
            tmpl_pre <= pre_value;
        end
    end

    wire scrambler_clk;

    clock_gate u_scrambler_gate (
        .clk(clk),
        .enable(~rst_n | (accepted & (cfg_addr == ADDR_SCRAMBLER))),
        .scan_en(scan_en),
        .gated_clk(scrambler_clk)
    );

    always @(posedge scrambler_clk or negedge rst_n) begin
        if (!rst_n) begin
            scr_seed <= 15'h0001;
        end else begin
            scr_seed <= seed_value;
        end
    end

    wire dll_clk;

    clock_gate u_dll_gate (
        .clk(clk),
        .enable(~rst_n | (accepted & (cfg_addr == ADDR_DLL))),
        .scan_en(scan_en),
        .gated_clk(dll_clk)
    );

    always @(posedge dll_clk or negedge rst_n) begin
        if (!rst_n) begin
            dll_thresh <= 16'd512;
        end else begin
            dll_thresh <= cfg_wdata[15:0];
        end
    end

    // saturating error counters
    wire malformed_clk;

    clock_gate u_malformed_gate (
        .clk(clk),
        .enable(~rst_n | (malformed & (malformed_count != 8'hff))),
        .scan_en(scan_en),
        .gated_clk(malformed_clk)
    );

    always @(posedge malformed_clk or negedge rst_n) begin
        if (!rst_n) begin
            malformed_count <= 8'd0;
        end else begin
            malformed_count <= malformed_count + 8'd1;
        end
    end

    wire rejected_clk;

    clock_gate u_rejected_gate (
        .clk(clk),
        .enable(~rst_n | (rejected & (rejected_count != 8'hff))),
        .scan_en(scan_en),
        .gated_clk(rejected_clk)
    );

    always @(posedge rejected_clk or negedge rst_n) begin
        if (!rst_n) begin
            rejected_count <= 8'd0;
        end else begin
            rejected_count <= rejected_count + 8'd1;
        end
    end

    wire dropped_clk;

    clock_gate u_dropped_gate (
        .clk(clk),
        .enable(~rst_n | (dropped & (dropped_count != 8'hff))),
        .scan_en(scan_en),
        .gated_clk(dropped_clk)
    );

    always @(posedge dropped_clk or negedge rst_n) begin
        if (!rst_n) begin
            dropped_count <= 8'd0;
        end else begin
            dropped_count <= dropped_count + 8'd1;
        end
    end

    // metal revision from tie cells
    wire [3:0] metal_revision;

    revision_ties u_revision (
        .metal_revision(metal_revision)
    );

    // read mux
    always @(*) begin
        case (rd_addr)
            ADDR_CTRL: begin
                rd_data = {22'd0, fe_ctrl, 3'd0, phase_track, dll_enable, dump_every_half, dump_on_detect, rx_enable};
            end
            ADDR_CODE_POS: begin
                rd_data = {1'b0, code_pos};
            end
            ADDR_CODE_NEG: begin
                rd_data = {1'b0, code_neg};
            end
            ADDR_ACC: begin
                rd_data = {23'd0, acc_symbols};
            end
            ADDR_LE: begin
                rd_data = {2'd0, search_len, 1'b0, noise_gap, fp_ratio, peak_ratio};
            end
            ADDR_PEAK_MIN: begin
                rd_data = {15'd0, peak_min};
            end
            ADDR_SFD: begin
                rd_data = {sfd_timeout, 3'd0, sfd_len, sfd_pattern};
            end
            ADDR_DATA: begin
                rd_data = {data_offset, data_symbols};
            end
            ADDR_TEMPLATE: begin
                rd_data = {20'd0, tmpl_pre, 3'd0, tmpl_groups};
            end
            ADDR_SCRAMBLER: begin
                rd_data = {17'd0, scr_seed};
            end
            ADDR_DLL: begin
                rd_data = {16'd0, dll_thresh};
            end
            ADDR_STATUS: begin
                rd_data = {5'd0, status_dll_offset, status_event, 3'd0, status_error, status_lost, status_state};
            end
            ADDR_ERRORS: begin
                rd_data = {8'd0, dropped_count, rejected_count, malformed_count};
            end
            ADDR_ID: begin
                rd_data = 32'h55574231;
            end
            ADDR_REV: begin
                rd_data = {16'd0, RELEASE, 4'd0, metal_revision};
            end
            default: begin
                rd_data = 32'h00000000;
            end
        endcase
    end

endmodule
