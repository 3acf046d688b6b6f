# file: rtl/template_unit.v
# run: +test=impairments +seed=5
# expect: decided symbols differ from the model
# the phase reference's real part moves one LSB further at every update
s/\(assign update_low_real = {1'b0, phase_real\[9:0\]} + {1'b0, error_high_real\[1:0\], error_low_real}\);/\1 + 11'd1;/
