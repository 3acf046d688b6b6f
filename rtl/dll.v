module dll (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        dll_enable,
    input  wire [15:0] dll_thresh,
    input  wire        data_start,
    input  wire        track_valid,
    input  wire        track_window,
    input  wire [7:0]  track_early_i,
    input  wire [7:0]  track_early_q,
    input  wire [7:0]  track_late_i,
    input  wire [7:0]  track_late_q,
    output reg  [10:0] dll_offset,
    output reg         dll_apply
);

    reg  [7:0]         early_first;
    reg  [7:0]         late_first;
    reg  [7:0]         early_second;
    reg  [7:0]         late_second;
    reg                energy_valid;
    reg                err_valid;
    reg  signed [9:0]  dll_err;
    reg  signed [17:0] dll_integ;
    reg                integ_high_pending;
    reg                integ_carry;
    reg                integ_sign;
    reg  [9:0]         up_low;
    reg  [9:0]         sum_low;
    reg  [1:0]         limit_carry;
    reg  signed [18:0] up_limit;
    reg  signed [18:0] sum_limit;
    reg                up_always;
    reg                up_inside;
    reg                down_always;
    reg                down_inside;

    wire [7:0]  early_energy;
    wire [7:0]  late_energy;
    wire [8:0]  early_sum;
    wire [8:0]  late_sum;
    wire [18:0] integ_wide;
    wire [18:0] thresh_wide;
    wire [10:0] up_chunk;
    wire [10:0] sum_chunk;
    wire [18:0] down_limit;
    wire        above;
    wire        below;
    wire        at_top;
    wire        at_bottom;
    wire [9:0]  integ_low;

    // energy beside the first path, |z i| + |z q| (each at most 64)
    assign early_energy = (track_early_i[7] ? 8'd0 - track_early_i : track_early_i) + (track_early_q[7] ? 8'd0 - track_early_q : track_early_q);
    assign late_energy = (track_late_i[7] ? 8'd0 - track_late_i : track_late_i) + (track_late_q[7] ? 8'd0 - track_late_q : track_late_q);
    assign early_sum = {1'b0, early_first} + {1'b0, early_second};
    assign late_sum = {1'b0, late_first} + {1'b0, late_second};

    // The integrator crosses the threshold when the error passes the
    // threshold less the integrator, or falls to the inverted sum of both,
    // which change only once a symbol. Both limits are kept ready, formed in
    // halves, so that the compare is that of the ten-bit error alone.
    assign integ_wide = {dll_integ[17], dll_integ};
    assign thresh_wide = {3'b000, dll_thresh};
    assign up_chunk = {1'b0, thresh_wide[9:0]} + {1'b0, ~integ_wide[9:0]} + 11'd1;
    assign sum_chunk = {1'b0, thresh_wide[9:0]} + {1'b0, integ_wide[9:0]};
    assign down_limit = ~sum_limit;
    assign above = up_always | (up_inside & (dll_err > $signed(up_limit[9:0])));
    assign below = down_always | (down_inside & (dll_err <= $signed(down_limit[9:0])));
    assign at_top = (dll_offset == 11'h3ff);
    assign at_bottom = (dll_offset == 11'h400);
    assign integ_low = {1'b0, dll_integ[8:0]} + {1'b0, dll_err[8:0]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            up_low <= 10'd0;
            sum_low <= 10'd0;
            limit_carry <= 2'd0;
            up_limit <= 19'sd0;
            sum_limit <= 19'sd0;
            up_always <= 1'b0;
            up_inside <= 1'b0;
            down_always <= 1'b0;
            down_inside <= 1'b0;
        end else begin
            up_low <= up_chunk[9:0];
            sum_low <= sum_chunk[9:0];
            limit_carry <= {sum_chunk[10], up_chunk[10]};
            up_limit <= {thresh_wide[18:10] + ~integ_wide[18:10] + {8'd0, limit_carry[0]}, up_low};
            sum_limit <= {thresh_wide[18:10] + integ_wide[18:10] + {8'd0, limit_carry[1]}, sum_low};
            up_always <= up_limit[18] & ~(&up_limit[18:9]);
            up_inside <= (&up_limit[18:9]) | ~(|up_limit[18:9]);
            down_always <= ~down_limit[18] & (|down_limit[18:9]);
            down_inside <= (&down_limit[18:9]) | ~(|down_limit[18:9]);
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            early_first <= 8'd0;
            late_first <= 8'd0;
            early_second <= 8'd0;
            late_second <= 8'd0;
            energy_valid <= 1'b0;
            err_valid <= 1'b0;
            dll_err <= 10'sd0;
            dll_integ <= 18'sd0;
            integ_high_pending <= 1'b0;
            integ_carry <= 1'b0;
            integ_sign <= 1'b0;
            dll_offset <= 11'd0;
            dll_apply <= 1'b0;
        end else begin
            dll_apply <= 1'b0;
            energy_valid <= 1'b0;
            err_valid <= 1'b0;
            integ_high_pending <= 1'b0;

            if (data_start | ~dll_enable) begin
                early_first <= 8'd0;
                late_first <= 8'd0;
                dll_integ <= 18'sd0;
                dll_offset <= 11'd0;
                dll_apply <= (dll_offset != 11'd0);
            end else begin
                if (track_valid & ~track_window) begin
                    early_first <= early_energy;
                    late_first <= late_energy;
                end

                // window 1's energies, then the error a cycle later
                if (track_valid & track_window) begin
                    early_second <= early_energy;
                    late_second <= late_energy;
                    energy_valid <= 1'b1;
                end

                if (energy_valid) begin
                    dll_err <= {1'b0, late_sum} - {1'b0, early_sum};
                    err_valid <= 1'b1;
                end

                // the offset saturates at the ends of its eleven bits, and the
                // upper half of the integrator follows a cycle behind
                if (err_valid) begin
                    if (above) begin
                        dll_integ <= 18'sd0;
                        if (!at_top) begin
                            dll_offset <= dll_offset + 11'd1;
                            dll_apply <= 1'b1;
                        end
                    end else if (below) begin
                        dll_integ <= 18'sd0;
                        if (!at_bottom) begin
                            dll_offset <= dll_offset - 11'd1;
                            dll_apply <= 1'b1;
                        end
                    end else begin
                        dll_integ[8:0] <= integ_low[8:0];
                        integ_carry <= integ_low[9];
                        integ_sign <= dll_err[9];
                        integ_high_pending <= 1'b1;
                    end
                end

                if (integ_high_pending) begin
                    dll_integ[17:9] <= dll_integ[17:9] + {9{integ_sign}} + {8'd0, integ_carry};
                end
            end
        end
    end

endmodule
