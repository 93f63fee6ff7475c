source flow/settings.tcl
source flow/open.tcl
read_db $build/6_place.odb
read_sdc constraints/func.sdc
foreach sdc $revision_sdc { read_sdc $sdc }
source $platform/setRC.tcl
read_rc_values
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

set reports $build/reports
file mkdir $reports
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks \
    > $reports/place_check_setup.rpt
report_wns > $reports/place_timing.rpt
report_tns >> $reports/place_timing.rpt
report_worst_slack -min >> $reports/place_timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} \
    -digits 3 >> $reports/place_timing.rpt
report_checks -path_delay max -group_path_count 5000 -endpoint_path_count 1 -format end \
    -slack_max 2.0 > $reports/place_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_design_area >> $reports/place_timing.rpt
