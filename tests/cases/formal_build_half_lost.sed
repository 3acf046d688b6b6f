# the build's term of use0 lost, as in the mutant
s/assign use0 = (le_active \& ~le_half) | (build_active \& ~build_half) | (dump_active \& ~dump_half);/assign use0 = (le_active \& ~le_half) | (build_active \& 1'b0) | (dump_active \& ~dump_half);/
