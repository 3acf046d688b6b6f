module peak_abort (
    input wire           clk,
    input wire           rst_n,
    input wire           start,
    input wire           half,
    input wire [7:0]     peak_ratio,
    input wire [7:0]     fp_ratio,
    input wire [6:0]     noise_gap,
    input wire [5:0]     search_len,
    input wire [16:0]    peak_min,
    input wire           abort,
    input wire           rd_grant,
    input wire           rd_data_valid,
    input wire [127:0]   rd_data
);

    localparam [3:0] ST_IDLE = 4'd0;
    localparam [3:0] ST_PEAK = 4'd1;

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
    wire           busy;
    wire           done;
    wire           detected;
    wire [16:0]    peak;
    wire [8:0]     peak_bin;
    wire [16:0]    noise;
    wire [8:0]     fp_bin;
    wire [3:0]     ref_i;
    wire [3:0]     ref_q;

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

    // peak of the original unit, with its reset, beside the mutated unit's own
    wire [3:0]  state = u_mutant.state;
    wire        mag_valid = u_mutant.mag_valid;
    wire [16:0] group_best = u_mutant.group_best;
    reg  [16:0] original_peak;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            original_peak <= 17'd0;
        end else if (!abort) begin
            case (state)
                ST_IDLE: begin
                    if (start) begin
                        original_peak <= 17'd0;
                    end
                end
                ST_PEAK: begin
                    if (mag_valid) begin
                        if (group_best > original_peak) begin
                            original_peak <= group_best;
                        end
                    end
                end
                default: begin
                end
            endcase
        end
    end

    // from an abort until the next start is taken
    reg aborted;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            aborted <= 1'b0;
        end else if (abort) begin
            aborted <= 1'b1;
        end else if ((state == ST_IDLE) & start) begin
            aborted <= 1'b0;
        end
    end

    // The two differ only after an abort, in the idle state, until a start
    // clears both. A report or a decision needs a pass begun by such a start.
    always @(posedge clk) begin
        if (rst_n) begin
            if (aborted) begin
                assert (state == ST_IDLE);
            end else begin
                assert (peak == original_peak);
            end
        end
    end

endmodule
