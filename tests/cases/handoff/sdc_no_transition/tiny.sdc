# slow corner: each port delay counts from the clock edge at its source port and
# includes the clock arrival at the reference register below, early for -min, late for -max
#   clk min 0.000066 ns at flop/CLK
#   clk max 0.000066 ns at flop/CLK
###############################################################################
# Created by write_sdc
###############################################################################
current_design tiny
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name clk -period 4.000000 [get_ports {clk}]
set_clock_uncertainty -setup 0.220000 clk
set_clock_uncertainty -hold 0.050000 clk
set_propagated_clock [get_clocks {clk}]
set_input_delay 0.000066 -clock [get_clocks {clk}] -min -add_delay [get_ports {din}]
set_input_delay 1.000066 -clock [get_clocks {clk}] -max -add_delay [get_ports {din}]
set_output_delay -0.000066 -clock [get_clocks {clk}] -min -add_delay [get_ports {dout}]
set_output_delay 0.999934 -clock [get_clocks {clk}] -max -add_delay [get_ports {dout}]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 0.010000 [get_ports {dout}]
###############################################################################
# Design Rules
###############################################################################
set_max_fanout 8.000000 [current_design]
