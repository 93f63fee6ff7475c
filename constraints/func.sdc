source /opt/signoff/sdc.tcl

# clocks
# clk_adc's period is 7.2727 ns (137.5 MHz) for A0, B1 and C0. Revision D0 runs it at 6.25 ns
# (160 MHz) and names its period in the variable clk_adc_period before this file is read: in its
# flow settings, in its sign-off configuration's mode variables and in synthesis. Every bound below
# that is one clk_adc period follows it.
if {![info exists ::clk_adc_period]} { set ::clk_adc_period 7.2727 }
create_clock -name clk_adc -period $::clk_adc_period [get_ports clk_adc]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Functional mode holds the test controls low. The layout flow sets ::test_ports_free so that
# shift paths are timed and hold-repaired in the same runs.
if {![info exists ::test_ports_free] || !$::test_ports_free} {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_adc pclk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_max_fanout 8 [current_design]
set_load 0.010 [get_ports {corr_valid corr_sample0* corr_sample1*}]
set_load 0.020 [get_ports {prdata* pready pslverr}]
set_load 0.010 [get_ports scan_out*]

# raw codes from the ADC
set adc_edge [at_mean_arrival clk_adc]
set raw_inputs [get_ports {raw_valid raw_code0* raw_code1*}]
set_input_delay {*}$adc_edge -max 2.6 $raw_inputs
set_input_delay {*}$adc_edge -min 0.0 $raw_inputs

# corrected samples to the down-converter
set corr_outputs [get_ports {corr_valid corr_sample0* corr_sample1*}]
set_output_delay {*}$adc_edge -max 3.3 $corr_outputs
set_output_delay {*}$adc_edge -min 0.0 $corr_outputs

# apb
set apb_edge [at_mean_arrival pclk]
set apb_inputs [get_ports {paddr* psel penable pwrite pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr}]
set_input_delay {*}$apb_edge -max 11.0 $apb_inputs
set_input_delay {*}$apb_edge -min 0.0 $apb_inputs
set_output_delay {*}$apb_edge -max 11.0 $apb_outputs
set_output_delay {*}$apb_edge -min 0.0 $apb_outputs

# scan ports, seven chains on clk_adc and the last on pclk
set adc_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set adc_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$adc_edge -max 2.6 $adc_scan_in
set_input_delay {*}$adc_edge -min 0.0 $adc_scan_in
set_output_delay {*}$adc_edge -max 3.3 $adc_scan_out
set_output_delay {*}$adc_edge -min 0.0 $adc_scan_out
set_input_delay {*}$apb_edge -max 2.6 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_edge -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_edge -max 3.3 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_edge -min 0.0 [get_ports {scan_out[7]}]

# The two clocks are asynchronous and meet only in the APB handshake. Request and acknowledge enter
# two-flop synchronizers, and the address, data, direction and read data are held stable until the
# synchronized strobe samples them. A bound of one clk_adc period keeps every crossing wire shorter
# than the two synchronizer stages, so the held words have settled before they are sampled.
set_max_delay $::clk_adc_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_adc]
set_max_delay $::clk_adc_period -ignore_clock_latency -from [get_clocks clk_adc] -to [get_clocks pclk]
# Hold between asynchronous clocks has no meaning; the bounds above keep the setup side.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_adc]
set_false_path -hold -from [get_clocks clk_adc] -to [get_clocks pclk]

# resets, each given its own domain's budget so that no endpoint is left untimed
set_input_delay {*}$adc_edge -max 2.6 [get_ports rst_adc_n]
set_input_delay {*}$adc_edge -min 0.0 [get_ports rst_adc_n]
set_input_delay {*}$apb_edge -max 2.6 [get_ports presetn]
set_input_delay {*}$apb_edge -min 0.0 [get_ports presetn]
# Both resets are asserted asynchronously and released through reset synchronizers. Bound the
# assertion wire to the synchronizers to within one clk_adc period.
set_max_delay $::clk_adc_period -ignore_clock_latency -from [get_ports {rst_adc_n presetn}]
# The release is retimed by the synchronizers, so the raw reset has no hold requirement.
set_false_path -hold -from [get_ports {rst_adc_n presetn}]
