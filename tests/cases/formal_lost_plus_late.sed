# the increment formed from the count a cycle late, as in release 2.0
s/lost_plus <= lost_plus + 8'd1;/lost_plus <= frame_lost + 8'd1;/
