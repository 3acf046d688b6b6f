# word and word_valid leave the reset and are loaded in every cycle
/^ *word <= 32'd0;$/d
/^ *word_valid <= 1'b0;$/d
/^ *word <= {sample_valid, sync_level & ~sync_previous, sample_q, sample_i};$/d
/^ *word_valid <= 1'b1;$/d
/^endmodule$/i\
    always @(posedge clk) begin\
        word <= {sample_valid, sync_level & ~sync_previous, sample_q, sample_i};\
        word_valid <= 1'b1;\
    end\

