# file: rtl/rx_control.v
# run: +test=timing +seed=6
# expect: lost back to back: expected event 0x01 with 33 symbols and 3 lost, seen 0x01 with 33 symbols and 2 lost
# every lost data packet sets the frame's lost count to one
s/frame_lost <= lost_plus;/frame_lost <= 8'd1;/
