# file: rtl/out_buffer.v
# run: +test=resets +seed=7
# expect: ERRORS.dropped reads 1 after the core reset, expected 0
# the pulse that passes a drop to ERRORS.dropped without its reset value, so that a core reset in its cycle leaves it high
/drop_backlog <= 2'd0;/{n; s/^\( *\)dropped <= 1'b0;/\1;/}
