module leading_edge (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         start,
    input  wire         half,
    input  wire [7:0]   peak_ratio,
    input  wire [7:0]   fp_ratio,
    input  wire [6:0]   noise_gap,
    input  wire [5:0]   search_len,
    input  wire [16:0]  peak_min,
    input  wire         abort,
    output wire         rd_req,
    output wire [7:0]   rd_addr,
    input  wire         rd_grant,
    input  wire         rd_data_valid,
    input  wire [127:0] rd_data,
    output wire         busy,
    output reg          done,
    output reg          detected,
    output reg  [16:0]  peak,
    output reg  [8:0]   peak_bin,
    output reg  [16:0]  noise,
    output reg  [8:0]   fp_bin,
    output reg  [3:0]   ref_i,
    output reg  [3:0]   ref_q
);

    localparam [3:0] ST_IDLE = 4'd0;
    localparam [3:0] ST_PEAK = 4'd1;
    localparam [3:0] ST_NOISE = 4'd2;
    localparam [3:0] ST_PRODUCT = 4'd3;
    localparam [3:0] ST_DECIDE = 4'd4;
    localparam [3:0] ST_SEARCH = 4'd5;
    localparam [3:0] ST_SCALE = 4'd6;
    localparam [3:0] ST_REF = 4'd7;
    localparam [3:0] ST_MULTIPLY = 4'd8;
    localparam [3:0] ST_THRESHOLD = 4'd9;

    reg  [3:0]   state;
    reg          read_half;
    reg  [6:0]   issue_group;
    reg  [6:0]   issue_left;
    reg  [6:0]   process_group;
    reg          tag_valid1;
    reg          tag_valid2;
    reg          mag_valid;
    reg  [67:0]  mags;
    reg  [24:0]  sum;
    reg  [2:0]   step;
    reg  [3:0]   scale;

    wire         grant;
    wire         arrived;
    wire         in_flight;
    wire         drained;
    wire [6:0]   process_next;
    wire [6:0]   next_group;
    wire [6:0]   peak_group;
    wire [7:0]   noise_start_sum;
    wire [6:0]   noise_start;
    wire [6:0]   search_back;
    wire [6:0]   search_start;
    wire [17:0]  partial;
    wire [21:0]  threshold;

    // Reads on port A, one group of four bins each. The first-path group is
    // read twice more, for the reference's scale and then for the reference.
    assign rd_req = ((state == ST_PEAK) | (state == ST_NOISE) | ((state == ST_SEARCH) & ~in_flight) | (state == ST_SCALE) | (state == ST_REF)) & (issue_left != 7'd0);
    assign rd_addr = {read_half, issue_group};
    assign grant = rd_req & rd_grant;
    assign arrived = tag_valid2 & rd_data_valid;
    assign in_flight = tag_valid1 | tag_valid2 | mag_valid;
    assign drained = (issue_left == 7'd0) & ~in_flight;

    // Reads return in order, so a counter names the group in the magnitudes.
    assign process_next = (process_group == 7'd123) ? 7'd0 : process_group + 7'd1;
    assign next_group = (issue_group == 7'd123) ? 7'd0 : issue_group + 7'd1;

    // window starts, modulo 124 groups
    assign peak_group = peak_bin[8:2];
    assign noise_start_sum = {1'b0, peak_group} + {1'b0, noise_gap};
    assign noise_start = (noise_start_sum >= 8'd124) ? noise_start_sum[6:0] - 7'd124 : noise_start_sum[6:0];
    assign search_back = peak_group - {1'b0, search_len};
    assign search_start = (peak_group < {1'b0, search_len}) ? search_back + 7'd124 : search_back;

    // The noise sum, then each product, then the threshold share one register.
    // A product takes eight shift-and-add steps, the ratio in the low bits.
    assign partial = {1'b0, sum[24:8]} + (sum[0] ? {1'b0, noise} : 18'd0);
    assign threshold = sum[24:3];

    // magnitudes, |i| + |q| per bin, from the read data register
    reg  [67:0]  mag_next;
    reg  [63:0]  abs_i;
    reg  [63:0]  abs_q;
    integer      lane;

    always @* begin
        for (lane = 0; lane < 4; lane = lane + 1) begin
            abs_i[16*lane +: 16] = rd_data[32*lane + 15] ? 16'd0 - rd_data[32*lane +: 16] : rd_data[32*lane +: 16];
            abs_q[16*lane +: 16] = rd_data[32*lane + 31] ? 16'd0 - rd_data[32*lane + 16 +: 16] : rd_data[32*lane + 16 +: 16];
            mag_next[17*lane +: 17] = {1'b0, abs_i[16*lane +: 16]} + {1'b0, abs_q[16*lane +: 16]};
        end
    end

    wire [16:0] mag0;
    wire [16:0] mag1;
    wire [16:0] mag2;
    wire [16:0] mag3;

    assign mag0 = mags[16:0];
    assign mag1 = mags[33:17];
    assign mag2 = mags[50:34];
    assign mag3 = mags[67:51];

    // largest bin of the group, lowest on a tie
    wire [16:0] best01;
    wire [16:0] best23;
    wire [1:0]  index01;
    wire [1:0]  index23;
    wire [16:0] group_best;
    wire [1:0]  group_index;

    assign index01 = (mag1 > mag0) ? 2'd1 : 2'd0;
    assign best01 = (mag1 > mag0) ? mag1 : mag0;
    assign index23 = (mag3 > mag2) ? 2'd3 : 2'd2;
    assign best23 = (mag3 > mag2) ? mag3 : mag2;
    assign group_index = (best23 > best01) ? index23 : index01;
    assign group_best = (best23 > best01) ? best23 : best01;

    // first bin over the threshold, in time order up to the peak
    reg  [3:0]  hit;
    reg  [1:0]  hit_index;
    reg         hit_any;
    reg  [1:0]  bin_index;
    integer     bin;

    always @* begin
        for (bin = 0; bin < 4; bin = bin + 1) begin
            bin_index = bin[1:0];
            hit[bin] = ((process_group != peak_group) | (bin_index <= peak_bin[1:0])) & (({5'd0, mags[17*bin +: 17]} > threshold) | ((process_group == peak_group) & (bin_index == peak_bin[1:0])));
        end
        hit_any = |hit;
        hit_index = hit[0] ? 2'd0 : (hit[1] ? 2'd1 : (hit[2] ? 2'd2 : 2'd3));
    end

    // The scale of the reference bin follows the leading one of the larger
    // magnitude, which is the leading one of both magnitudes ored together.
    wire [1:0]  found_lane;
    wire [15:0] found_bits;
    reg  [3:0]  scale_next;
    reg  [3:0]  position_scale;
    integer     position;

    assign found_lane = fp_bin[1:0];
    assign found_bits = abs_i[16*found_lane +: 16] | abs_q[16*found_lane +: 16];

    always @* begin
        scale_next = 4'd0;
        for (position = 3; position < 16; position = position + 1) begin
            position_scale = position[3:0] - 4'd2;
            if (found_bits[position]) begin
                scale_next = position_scale;
            end
        end
        if (scale_next > 4'd12) begin
            scale_next = 4'd12;
        end
    end

    // the reference rounds toward zero, from the magnitudes
    wire [15:0] shifted_i;
    wire [15:0] shifted_q;
    wire [3:0]  rounded_i;
    wire [3:0]  rounded_q;

    assign shifted_i = abs_i[16*found_lane +: 16] >> scale;
    assign shifted_q = abs_q[16*found_lane +: 16] >> scale;
    assign rounded_i = rd_data[32*found_lane + 15] ? 4'd0 - {1'b0, shifted_i[2:0]} : {1'b0, shifted_i[2:0]};
    assign rounded_q = rd_data[32*found_lane + 31] ? 4'd0 - {1'b0, shifted_q[2:0]} : {1'b0, shifted_q[2:0]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= ST_IDLE;
            read_half <= 1'b0;
            issue_group <= 7'd0;
            issue_left <= 7'd0;
            process_group <= 7'd0;
            tag_valid1 <= 1'b0;
            tag_valid2 <= 1'b0;
            mag_valid <= 1'b0;
            mags <= 68'd0;
            sum <= 25'd0;
            step <= 3'd0;
            scale <= 4'd0;
            done <= 1'b0;
            detected <= 1'b0;
            peak <= 17'd0;
            peak_bin <= 9'd0;
            noise <= 17'd0;
            fp_bin <= 9'd0;
            ref_i <= 4'd0;
            ref_q <= 4'd0;
        end else begin
            done <= 1'b0;

            // read pipeline: grant, two cycles to the data, then magnitudes
            tag_valid1 <= grant & ~abort;
            tag_valid2 <= tag_valid1 & ~abort;
            mag_valid <= arrived & ~abort & (state != ST_SCALE) & (state != ST_REF);
            mags <= mag_next;
            if (mag_valid) begin
                process_group <= process_next;
            end

            if (grant & (state != ST_SCALE) & (state != ST_REF)) begin
                issue_group <= next_group;
            end
            if (grant) begin
                issue_left <= issue_left - 7'd1;
            end

            if (abort) begin
                state <= ST_IDLE;
                issue_left <= 7'd0;
            end else begin
                case (state)
                    ST_IDLE: begin
                        if (start) begin
                            read_half <= half;
                            issue_group <= 7'd0;
                            issue_left <= 7'd124;
                            process_group <= 7'd0;
                            peak <= 17'd0;
                            peak_bin <= 9'd0;
                            sum <= 25'd0;
                            detected <= 1'b0;
                            state <= ST_PEAK;
                        end
                    end

                    ST_PEAK: begin
                        if (mag_valid) begin
                            if (group_best > peak) begin
                                peak <= group_best;
                                peak_bin <= {process_group, group_index};
                            end
                        end

                        // the noise window waits for the last peak group
                        if (drained) begin
                            issue_group <= noise_start;
                            issue_left <= 7'd16;
                            process_group <= noise_start;
                            state <= ST_NOISE;
                        end
                    end

                    ST_NOISE: begin
                        if (mag_valid) begin
                            sum <= sum + {8'd0, mag0} + {8'd0, mag1} + {8'd0, mag2} + {8'd0, mag3};
                        end
                        if (drained) begin
                            state <= ST_PRODUCT;
                        end
                    end

                    ST_PRODUCT: begin
                        noise <= sum[22:6];
                        sum <= {17'd0, peak_ratio};
                        step <= 3'd0;
                        state <= ST_MULTIPLY;
                    end

                    ST_MULTIPLY: begin
                        sum <= {partial, sum[7:1]};
                        step <= step + 3'd1;
                        if (step == 3'd7) begin
                            state <= ST_DECIDE;
                        end
                    end

                    ST_DECIDE: begin
                        fp_bin <= peak_bin;
                        if ((peak >= peak_min) && ({5'd0, peak, 3'b000} > sum)) begin
                            detected <= 1'b1;
                            sum <= {17'd0, fp_ratio};
                            step <= 3'd0;
                            state <= ST_THRESHOLD;
                        end else begin
                            done <= 1'b1;
                            state <= ST_IDLE;
                        end
                    end

                    ST_THRESHOLD: begin
                        sum <= {partial, sum[7:1]};
                        step <= step + 3'd1;
                        if (step == 3'd7) begin
                            issue_group <= search_start;
                            issue_left <= {1'b0, search_len} + 7'd1;
                            process_group <= search_start;
                            state <= ST_SEARCH;
                        end
                    end

                    ST_SEARCH: begin
                        if (mag_valid) begin
                            if (hit_any) begin
                                fp_bin <= {process_group, hit_index};
                                issue_group <= process_group;
                                issue_left <= 7'd1;
                                state <= ST_SCALE;
                            end
                        end
                    end

                    ST_SCALE: begin
                        if (arrived) begin
                            scale <= scale_next;
                            issue_left <= 7'd1;
                            state <= ST_REF;
                        end
                    end

                    ST_REF: begin
                        if (arrived) begin
                            ref_i <= rounded_i;
                            ref_q <= rounded_q;
                            done <= 1'b1;
                            state <= ST_IDLE;
                        end
                    end

                    default: begin
                        state <= ST_IDLE;
                    end
                endcase
            end
        end
    end

    assign busy = (state != ST_IDLE);

endmodule
