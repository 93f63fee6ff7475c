source flow/settings.tcl
set threads 6
source flow/corners.tcl
read_db $build/eco_route/$top.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
foreach sdc $revision_sdc { read_sdc $sdc }
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_rc_values
file mkdir $build/final

# extracted timing, functional mode
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set report $build/final/timing.rpt
report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -format end >> $report
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format end >> $report
}
report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} >> $report
report_checks -path_delay min -scenes fast >> $report
report_design_area >> $report
report_clock_skew >> $report
report_clock_latency >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/final/electrical.rpt
if {$slew_margin ne ""} {
    source flow/slews.tcl
    report_slowest_nets $build/final/slowest_nets.rpt 40 [slew_target] $slew_limit
}
check_placement

write_db $build/final/$top.odb
write_def $build/final/$top.def
write_verilog $build/final/$top.v
