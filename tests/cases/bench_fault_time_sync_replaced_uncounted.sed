# file: rtl/out_buffer.v
# run: +test=resets +seed=7
# expect: 4 time_sync edges through a host reset: ERRORS.dropped: expected 1, seen 0
# a time-sync request that the next mark replaces in its request register is not counted in ERRORS.dropped
s/^\(    assign drop_count = .*\){1'b0, time_drop | time_lost};$/\1{1'b0, time_drop};/
