module sample_word_reset (
    input wire        clk,
    input wire        rst_n,
    input wire [14:0] sample_i,
    input wire [14:0] sample_q,
    input wire        sample_valid,
    input wire        time_sync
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

    wire [31:0] word;
    wire        word_valid;

    sample_capture_mutant u_mutant (
        .clk(clk),
        .rst_n(rst_n),
        .sample_i(sample_i),
        .sample_q(sample_q),
        .sample_valid(sample_valid),
        .time_sync(time_sync),
        .word(word),
        .word_valid(word_valid)
    );

    // word and word_valid of the original unit, with their reset, beside the mutated unit's own
    wire        sync_level = u_mutant.sync_level;
    wire        sync_previous = u_mutant.sync_previous;
    reg  [31:0] original_word;
    reg         original_word_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            original_word <= 32'd0;
            original_word_valid <= 1'b0;
        end else begin
            original_word <= {sample_valid, sync_level & ~sync_previous, sample_q, sample_i};
            original_word_valid <= 1'b1;
        end
    end

    // The sample FIFO takes the word only with word_valid, so the words may
    // differ only while it is low.
    always @(posedge clk) begin
        if (rst_n) begin
            assert (word_valid == original_word_valid);
            if (word_valid) begin
                assert (word == original_word);
            end
        end
    end

endmodule
