# file: rtl/rx_control.v
# run: +test=timing +seed=6
# expect: lost back to back: expected event 0x01 with 33 symbols and 3 lost
# release 2.0's lost count on the fixed RTL: the increment and full flag follow the count a cycle late, so two packets lost in consecutive cycles count one
/^                lost_plus <= 8'd1;$/d
/^                lost_full <= 1'b0;$/d
/^                lost_plus <= lost_plus + 8'd1;$/d
/^                lost_full <= lost_plus == 8'hff;$/d
s/^\(            last_count <= data_symbols - 16'd1;\)$/\1\n            lost_plus <= frame_lost + 8'd1;\n            lost_full <= frame_lost == 8'hff;/
