module matched_filter (
    input  wire           clk,
    input  wire           rst_n,
    input  wire           shift,
    input  wire [1451:0]  line_i,
    input  wire [1451:0]  line_q,
    input  wire [30:0]    code_pos,
    input  wire [30:0]    code_neg,
    output wire           mf_lead,
    output wire           mf_valid,
    output wire [31:0]    mf_i,
    output wire [31:0]    mf_q
);

    function [5:0] count_ones;
        input [30:0] bits;
        integer k;
        begin
            count_ones = 6'd0;
            for (k = 0; k < 31; k = k + 1) begin
                count_ones = count_ones + {5'd0, bits[k]};
            end
        end
    endfunction

    function [6:0] term_sum;
        input [38:0] terms;
        integer k;
        begin
            term_sum = 7'd0;
            for (k = 0; k < 13; k = k + 1) begin
                term_sum = term_sum + {4'd0, terms[3*k+:3]};
            end
        end
    endfunction

    wire [30:0]   chip_pos;
    wire [30:0]   chip_neg;
    wire [2903:0] line;
    wire [63:0]   result;

    assign chip_pos = code_pos & ~code_neg;
    assign chip_neg = code_neg & ~code_pos;
    assign line = {line_q, line_i};

    // negative chip count plus 4
    // It resets to 4 as well, so the second output after reset is 132, the
    // offset sum alone, and the outputs match the model's filter from reset.
    reg [5:0] correction;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            correction <= 6'd4;
        end else begin
            correction <= count_ones(chip_neg) + 6'd4;
        end
    end

    // valid pipeline, the delay-line load being the first stage
    reg [3:0] valid_pipe;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_pipe <= 4'd0;
        end else begin
            valid_pipe <= {valid_pipe[2:0], shift};
        end
    end

    assign mf_lead = valid_pipe[1];
    assign mf_valid = valid_pipe[3];

    // trees 0 to 3 are the I lanes, 4 to 7 the Q lanes
    genvar tree;
    genvar tap;
    generate
        for (tree = 0; tree < 8; tree = tree + 1) begin : g_tree
            wire [92:0] term;

            // ternary select, -x taken as ~x with the +1 in the correction
            for (tap = 0; tap < 31; tap = tap + 1) begin : g_tap
                wire [2:0] sample;

                assign sample = line[1452*(tree/4)+12*(120-4*tap)+3*(tree%4)+2:1452*(tree/4)+12*(120-4*tap)+3*(tree%4)];
                assign term[3*tap+2:3*tap] = chip_pos[tap] ? {~sample[2], sample[1:0]} : (chip_neg[tap] ? {sample[2], ~sample[1:0]} : 3'b100);
            end

            wire [6:0] sum_0;
            wire [6:0] sum_1;
            reg [5:0] part_0;
            reg [5:0] part_1;
            reg [6:0] part_2;
            reg [7:0] sum;
            reg [7:0] sum_out;

            assign sum_0 = term_sum({12'd0, term[26:0]});
            assign sum_1 = term_sum({12'd0, term[53:27]});

            // taps 0 to 8, 9 to 17 and 18 to 30, at most 63, 63 and 91
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    part_0 <= 6'd0;
                    part_1 <= 6'd0;
                    part_2 <= 7'd0;
                end else begin
                    part_0 <= sum_0[5:0];
                    part_1 <= sum_1[5:0];
                    part_2 <= term_sum(term[92:54]);
                end
            end

            // every term carries an offset of 4, and 128 plus the
            // correction removes the 31 offsets modulo 256
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    sum <= 8'd0;
                end else begin
                    sum <= {2'd0, part_0} + {2'd0, part_1} + {1'b0, part_2} + {2'b10, correction};
                end
            end

            // third stage, kept for the filter latency
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    sum_out <= 8'd0;
                end else begin
                    sum_out <= sum;
                end
            end

            assign result[8*tree+7:8*tree] = sum_out;
        end
    endgenerate

    assign mf_i = result[31:0];
    assign mf_q = result[63:32];

endmodule
