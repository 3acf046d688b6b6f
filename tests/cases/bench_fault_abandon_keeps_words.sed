# file: rtl/out_buffer.v
# run: +test=edges +seed=4
# period: 6.25
# expect: cir dump: expected segment 0 of 124 words, seen segment 2 of 124
# a CIR segment that a stop abandons keeps its words in the buffer, and they leave ahead of the next packet
/end else if (abandon) begin/{n;n;s/write_ptr <= packet_start;/write_ptr <= write_ptr;/}
