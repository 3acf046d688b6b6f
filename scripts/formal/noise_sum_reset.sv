module noise_sum_reset (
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
    localparam [3:0] ST_NOISE = 4'd2;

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

    // noise_sum of the original unit, with its reset, kept beside the
    // mutated unit's own
    wire [3:0]  state = u_mutant.state;
    wire        mag_valid = u_mutant.mag_valid;
    wire [16:0] mag0 = u_mutant.mag0;
    wire [16:0] mag1 = u_mutant.mag1;
    wire [16:0] mag2 = u_mutant.mag2;
    wire [16:0] mag3 = u_mutant.mag3;
    reg  [22:0] noise_sum;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            noise_sum <= 23'd0;
        end else if (!abort) begin
            if (state == ST_IDLE && start) begin
                noise_sum <= 23'd0;
            end
            if (state == ST_NOISE && mag_valid) begin
                noise_sum <= noise_sum + {6'd0, mag0} + {6'd0, mag1} + {6'd0, mag2} + {6'd0, mag3};
            end
        end
    end

    // The register is read only in the noise and product states, so the
    // two units can differ only where this fails.
    always @(posedge clk) begin
        if (rst_n && state != ST_IDLE) begin
            assert (u_mutant.noise_sum == noise_sum);
        end
    end

endmodule
