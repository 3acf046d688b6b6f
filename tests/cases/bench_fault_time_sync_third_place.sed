# file: rtl/out_buffer.v
# run: +test=resets +seed=7
# expect: 3 time_sync edges through a host reset: time-sync packets: expected 3, seen 2
# a time-sync request that finds both stores full is taken and counted dropped, where it should wait in its request register
s/^    assign time_drop = time_ask & ~time_lost & (time_count != 2'd0) & room_wait;$/    assign time_drop = time_ask \& ~time_lost \& (time_count != 2'd0) \& (room_wait | ~time_free);/
