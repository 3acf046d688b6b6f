module reference_load (
    input wire         clk,
    input wire         start,
    input wire         half,
    input wire [7:0]   peak_ratio,
    input wire [7:0]   fp_ratio,
    input wire [6:0]   noise_gap,
    input wire [5:0]   search_len,
    input wire [16:0]  peak_min,
    input wire         abort,
    input wire         rd_grant,
    input wire         rd_data_valid,
    input wire [127:0] rd_data
);

    localparam [3:0] ST_IDLE = 4'd0;
    localparam [3:0] ST_PEAK = 4'd1;
    localparam [3:0] ST_DECIDE = 4'd4;
    localparam [3:0] ST_SHIFT = 4'd7;

    reg rst_n = 1'b0;

    always @(posedge clk) begin
        rst_n <= 1'b1;
    end

    wire         rd_req;
    wire [7:0]   rd_addr;
    wire         busy;
    wire         done;
    wire         detected;
    wire [16:0]  peak;
    wire [8:0]   peak_bin;
    wire [16:0]  noise;
    wire [8:0]   fp_bin;
    wire [3:0]   ref_i;
    wire [3:0]   ref_q;

    leading_edge_mutant u_mutant (
        .clk(clk),
        .rst_n(rst_n),
        .start(start),
        .half(half),
        .peak_ratio(peak_ratio),
        .fp_ratio(fp_ratio),
        .noise_gap(noise_gap),
        .search_len(search_len),
        .peak_min(peak_min),
        .abort(abort),
        .rd_req(rd_req),
        .rd_addr(rd_addr),
        .rd_grant(rd_grant),
        .rd_data_valid(rd_data_valid),
        .rd_data(rd_data),
        .busy(busy),
        .done(done),
        .detected(detected),
        .peak(peak),
        .peak_bin(peak_bin),
        .noise(noise),
        .fp_bin(fp_bin),
        .ref_i(ref_i),
        .ref_q(ref_q)
    );

    // ref_i of the original unit, loaded in the reference state alone
    wire [3:0]  state = u_mutant.state;
    wire [15:0] scaled_i = u_mutant.scaled_i;
    reg  [3:0]  original_ref_i;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            original_ref_i <= 4'd0;
        end else if (!abort && state > ST_SHIFT) begin
            original_ref_i <= scaled_i[3:0];
        end
    end

    // The delimiter search is started in the cycle after a reported
    // detection and takes ref_i in that cycle.
    reg reported;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reported <= 1'b0;
        end else begin
            reported <= done & detected;
        end
    end

    always @(posedge clk) begin
        if (rst_n) begin
            if (done && detected) begin
                assert (ref_i == original_ref_i);
            end
            if (reported) begin
                assert (ref_i == original_ref_i);
            end

            // a pass clears detected at its start and reports done as it ends
            if (state >= ST_PEAK && state <= ST_DECIDE) begin
                assert (!detected);
            end
            if (done) begin
                assert (state == ST_IDLE);
            end
        end
    end

endmodule
