# file: rtl/out_buffer.v
# run: +test=config +seed=8
# expect: lost owed at the event: expected event 0x03 with 16 symbols and 1 lost, seen 0x03 with 16 symbols and 0 lost
# the event leaves out a loss owed to it, so a data packet that waits while its event is raised and then finds no room is not counted
s/^\(    assign event_lost = \)(event_late & ~&event_store\[23:16\]) ? event_store\[23:16\] + 8'd1 : event_store\[23:16\];$/\1event_store[23:16];/
