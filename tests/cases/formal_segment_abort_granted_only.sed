# an abort covers a segment request only once it is granted, and the buffer picks a request under an abort
s/^\( *assign seg_abort = abort & ((state == STREAM) | \)(state == REQUEST));/\1((state == REQUEST) \& seg_grant));/
s/^\( *end else if (seg_req & ~in_segment\) & ~seg_abort) begin/\1) begin/
