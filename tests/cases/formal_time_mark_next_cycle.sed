# a time-sync mark asks the buffer only from the next cycle, through its request register
s/^\( *assign time_ask = \)time_req | time_mark;/\1time_req \& ~time_mark;/
s/^\( *assign time_drop = time_ask & \)~time_lost & /\1/
s/^\( *seg_pause <= in_segment & ~abandoned & (pick | report_req | event_req | \)time_ask | /\1time_req | /
