# file: rtl/out_buffer.v
# run: +test=resets +seed=7
# period: 6.25
# expect: ERRORS.dropped reads 1 after the core reset, expected 0
# the pulse that passes a drop to ERRORS.dropped without its reset value, at the 160 MHz grade's core period
/drop_backlog <= 2'd0;/{n; s/^\( *\)dropped <= 1'b0;/\1;/}
