# in_segment held at 1 in the pause term of seg_pause
s/^\( *seg_pause <= \)in_segment & ~abandoned & /\11'b1 \& ~abandoned \& /
