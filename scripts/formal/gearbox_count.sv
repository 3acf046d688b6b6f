module gearbox_count (
    input wire        clk,
    input wire        clear,
    input wire [31:0] fifo_data,
    input wire        fifo_valid
);

    reg rst_n = 1'b0;

    always @(posedge clk) begin
        rst_n <= 1'b1;
    end

    wire        pop;
    wire        grp_valid;
    wire [11:0] grp_i;
    wire [11:0] grp_q;
    wire [39:0] grp_index;
    wire        gap;
    wire        sync_valid;
    wire [39:0] sync_index;

    gearbox u_original (
        .clk(clk),
        .rst_n(rst_n),
        .clear(clear),
        .fifo_data(fifo_data),
        .fifo_valid(fifo_valid),
        .fifo_pop(pop),
        .grp_valid(grp_valid),
        .grp_i(grp_i),
        .grp_q(grp_q),
        .grp_index(grp_index),
        .gap(gap),
        .sync_valid(sync_valid),
        .sync_index(sync_index)
    );

    wire        mutant_pop;
    wire        mutant_grp_valid;
    wire [11:0] mutant_grp_i;
    wire [11:0] mutant_grp_q;
    wire [39:0] mutant_grp_index;
    wire        mutant_gap;
    wire        mutant_sync_valid;
    wire [39:0] mutant_sync_index;

    gearbox_mutant u_mutant (
        .clk(clk),
        .rst_n(rst_n),
        .clear(clear),
        .fifo_data(fifo_data),
        .fifo_valid(fifo_valid),
        .fifo_pop(mutant_pop),
        .grp_valid(mutant_grp_valid),
        .grp_i(mutant_grp_i),
        .grp_q(mutant_grp_q),
        .grp_index(mutant_grp_index),
        .gap(mutant_gap),
        .sync_valid(mutant_sync_valid),
        .sync_index(mutant_sync_index)
    );

    wire [3:0] count = u_original.count;
    wire [3:0] mutant_count = u_mutant.count;

    always @(posedge clk) begin
        if (rst_n) begin
            // outputs
            assert (mutant_pop == pop);
            assert (mutant_grp_valid == grp_valid);
            assert (mutant_grp_i == grp_i);
            assert (mutant_grp_q == grp_q);
            assert (mutant_grp_index == grp_index);
            assert (mutant_gap == gap);
            assert (mutant_sync_valid == sync_valid);
            assert (mutant_sync_index == sync_index);

            // The count reaches 8 at most. From 8 the mutant holds 12 for a
            // cycle where the original holds 4, and every other register agrees.
            assert (count <= 4'd8);
            assert (mutant_count == count || (count == 4'd4 && mutant_count == 4'd12));
            assert (u_mutant.buffer_i == u_original.buffer_i);
            assert (u_mutant.buffer_q == u_original.buffer_q);
            assert (u_mutant.word_low == u_original.word_low);
            assert (u_mutant.word_high == u_original.word_high);
            assert (u_mutant.word_high_plus == u_original.word_high_plus);
            assert (u_mutant.head_low == u_original.head_low);
            assert (u_mutant.head_high == u_original.head_high);
            assert (u_mutant.head_high_plus == u_original.head_high_plus);
        end
    end

endmodule
