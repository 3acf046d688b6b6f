# file: rtl/rx_control.v
# run: +test=capacity +seed=2
# expect: capacity: 1 cir dumps matched the model, three are needed for their spacing
# a half discarded because the other half is read is not accumulated again, so listening stops
/half_done & other_used) begin/{n;s/acc_start <= 1'b1;/acc_start <= 1'b0;/}
