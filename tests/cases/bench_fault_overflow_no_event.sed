# file: rtl/rx_control.v
# run: +test=timing +seed=6
# period: 6.25
# expect: sample overflow while listening: no event 0x04
# a lost sample word no longer ends the reception, so an overflow above 640 MS/s raises no event 0x04
s/^    assign sample_fault = sample_reset_event | lost_event | gap;$/    assign sample_fault = sample_reset_event | gap;/
