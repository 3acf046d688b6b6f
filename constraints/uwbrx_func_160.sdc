# core clock, 160 MHz grade
# The setup uncertainty is 3% of the period.
set core_period 6.25
set core_setup_uncertainty 0.1875

source [file join [file dirname [info script]] uwbrx_func_common.sdc]
