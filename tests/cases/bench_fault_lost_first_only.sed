# file: rtl/rx_control.v
# run: +test=timing +seed=6
# expect: lost back to back: expected event 0x01 with 33 symbols and 3 lost, seen 0x01 with 33 symbols and 2 lost
# only a frame's first lost data packet moves the lost count, so the event counts two of three
s/end else if (lost_seen & ~lost_full) begin/end else if (lost_seen \& ~lost_full \& (frame_lost == 8'd0)) begin/
