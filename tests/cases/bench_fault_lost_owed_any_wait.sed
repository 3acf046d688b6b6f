# file: rtl/rx_control.v
# run: +test=timing +seed=6
# expect: lost while waiting, edge 82 words after window 1 of data symbol 15: event 0x01 with 20 symbols counts 1 lost, 0 of 2 data packets came out
# control mutant 103 of release 2.1: the owed flag's condition inverted, so a data packet that waits behind another write and then finds no room is not counted
s/end else if ((raise | stop_all) & data_req & ~data_ack) begin/end else if (!((raise | stop_all) \& data_req \& ~data_ack)) begin/
