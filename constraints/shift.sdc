source /opt/signoff/sdc.tcl

# clocks, both driven by the tester during shift
create_clock -name clk_adc -period 40.0 [get_ports clk_adc]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Shift mode selects the scan path and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_adc pclk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_max_fanout 8 [current_design]
set_load 0.010 [get_ports {corr_valid corr_sample0* corr_sample1*}]
set_load 0.020 [get_ports {prdata* pready pslverr}]
set_load 0.010 [get_ports scan_out*]

# clk_adc ports and the first seven chains
set adc_edge [at_mean_arrival clk_adc]
set adc_inputs [get_ports {raw_valid raw_code0* raw_code1* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set adc_outputs [get_ports {corr_valid corr_sample0* corr_sample1* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$adc_edge -max 10.0 $adc_inputs
set_input_delay {*}$adc_edge -min 0.0 $adc_inputs
set_output_delay {*}$adc_edge -max 10.0 $adc_outputs
set_output_delay {*}$adc_edge -min 0.0 $adc_outputs

# pclk ports and the last chain
set apb_edge [at_mean_arrival pclk]
set apb_inputs [get_ports {paddr* psel penable pwrite pwdata* scan_in[7]}]
set apb_outputs [get_ports {prdata* pready pslverr scan_out[7]}]
set_input_delay {*}$apb_edge -max 10.0 $apb_inputs
set_input_delay {*}$apb_edge -min 0.0 $apb_inputs
set_output_delay {*}$apb_edge -max 10.0 $apb_outputs
set_output_delay {*}$apb_edge -min 0.0 $apb_outputs

# No chain mixes the clocks, so the only paths between them are the functional crossings of the
# APB handshake, bounded as in functional mode.
set_max_delay 7.2727 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_adc]
set_max_delay 7.2727 -ignore_clock_latency -from [get_clocks clk_adc] -to [get_clocks pclk]
# Hold between asynchronous clocks has no meaning; the bounds above keep the setup side.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_adc]
set_false_path -hold -from [get_clocks clk_adc] -to [get_clocks pclk]

# resets
set_input_delay {*}$adc_edge -max 10.0 [get_ports rst_adc_n]
set_input_delay {*}$adc_edge -min 0.0 [get_ports rst_adc_n]
set_input_delay {*}$apb_edge -max 10.0 [get_ports presetn]
set_input_delay {*}$apb_edge -min 0.0 [get_ports presetn]
# With test_mode set, the raw resets reach every register, asserted asynchronously by the tester
# and held inactive during shift. The bound counts from the port, so it holds the 10 ns input
# budget plus 10 ns for the reset trees, half the shift period.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {rst_adc_n presetn}]
# The tester releases the resets with the clocks stopped, so they carry no hold requirement.
set_false_path -hold -from [get_ports {rst_adc_n presetn}]
