# file: rtl/rx_control.v
# run: +test=edges +seed=4
# expect: event 0x06
# template_late raised only while the frame is finishing (sign-off's control mutant 110 of release 2.0)
s/assign template_late = in_data & zs_lead & ~build_done & ~finishing;/assign template_late = in_data \& zs_lead \& ~build_done \& finishing;/
