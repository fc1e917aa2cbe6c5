# Anchorage-CEC functional mode at the 1,200 MHz grade (level cec_1200)
# Units: ps and fF, as the asap7 Liberty files use.
# The core period is 832 ps, under the specification's bound of 833.3 ps: a half period of
# whole ps, as the bench builds the clock, and cfg_clk exactly twice it. Every other
# constraint is that of constraints/cec_func.sdc, read with this period.

set ::cec_core_period 832
source [file join [file dirname [info script]] cec_func.sdc]
unset ::cec_core_period
