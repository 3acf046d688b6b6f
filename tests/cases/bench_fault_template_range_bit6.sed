# file: rtl/template_unit.v
# run: +test=frames +seed=3
# expect: decided symbols differ from the model
# every reader of range_bits[6] sees its complement (sign-off's mutant 6 of release 2.0)
s/if (range_bits\[position\]) begin/if (range_bits[position] ^ (position == 6)) begin/
s/range_bits <= (state == ST_IDLE) ? 16'd0 : range_bits | word\[15:0\];/range_bits <= (state == ST_IDLE) ? 16'd0 : (range_bits ^ 16'h0040) | word[15:0];/
