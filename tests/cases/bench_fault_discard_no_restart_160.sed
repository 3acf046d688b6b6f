# file: rtl/rx_control.v
# run: +test=capacity +seed=2
# period: 6.25
# expect: capacity: 1 cir dumps matched the model, three are needed for their spacing
# the fault discard_no_restart in the capacity run at 160 MHz, 638.5 MS/s
/half_done & other_used) begin/{n;s/acc_start <= 1'b1;/acc_start <= 1'b0;/}
