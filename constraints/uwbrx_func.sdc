# core clock, 133 MHz grade
# The setup uncertainty is 3% of the period, rounded up to the figure that the limits give.
set core_period 7.518
set core_setup_uncertainty 0.2256

source [file join [file dirname [info script]] uwbrx_func_common.sdc]
