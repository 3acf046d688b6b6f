# the dump is never paused for a waiting packet
s/^\( *seg_pause <= \)in_segment & ~abandoned & /\11'b0 \& in_segment \& ~abandoned \& /
