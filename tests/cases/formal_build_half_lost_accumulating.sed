# the build's term lost from use0, and the build taking the half that accumulation fills
s/assign use0 = (le_active \& ~le_half) | (build_active \& ~build_half) | (dump_active \& ~dump_half);/assign use0 = (le_active \& ~le_half) | (build_active \& 1'b0) | (dump_active \& ~dump_half);/
s/build_half <= le_half;/build_half <= ~le_half;/

# a fill of one group, so that listening begins within a few cycles
s/(fill_count == 7'd120)/(fill_count == 7'd0)/
