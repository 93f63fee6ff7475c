# Revision D0: the 160 MHz speed grade of C0, with B1's function in C0's outline and pins. C0's
# settings, then every value and step in which D0 differs, with the reason (the specification,
# revision D0).
source flow/c0/config.tcl
set build build/d0

# clk_adc at 6.25 ns; constraints/func.sdc reads the period and the bounds of one clk_adc period
# from this variable
set ::clk_adc_period 6.25
