# word leaves the reset and is loaded in every cycle, under reset too, as with
# its reset pin tied off
/^ *word <= 32'd0;$/d
/^ *word <= {sample_valid, sync_level & ~sync_previous, sample_q, sample_i};$/d
/^endmodule$/i\
    always @(posedge clk) begin\
        word <= {sample_valid, sync_level & ~sync_previous, sample_q, sample_i};\
    end\

