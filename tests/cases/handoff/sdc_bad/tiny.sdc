current_design tiny
create_clock -name clk -period 5.000000 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {flop/CLK}] [get_ports {din}]
set_input_delay 1.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {flop/CLK}] [get_ports {din}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -max -add_delay [get_ports {dout}]
set_load -pin_load 0.010000 [get_ports {dout}]
