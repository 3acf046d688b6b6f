# file: rtl/out_buffer.v
# run: +test=config +seed=8
# expect: lost while waiting at the event, edge 83 and gap 87 words after window 1 of data symbol 15: event 0x03 with 16 symbols counts 0 lost, 0 of 1 data packets came out
# the event leaves out a loss owed to it, so a data packet that waits while its event is raised and then finds no room is not counted
s/^\(    assign event_lost = \)(event_late & ~&event_store\[23:16\]) ? event_store\[23:16\] + 8'd1 : event_store\[23:16\];$/\1event_store[23:16];/
