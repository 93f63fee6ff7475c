source flow/settings.tcl
set threads 6
source flow/corners.tcl
read_db $build/cts/$top.odb
set ::test_ports_free 1
set ::clock_tree_built 1
read_sdc constraints/func.sdc
foreach sdc $revision_sdc { read_sdc $sdc }
set_propagated_clock [all_clocks]
if {[runs_step carry]} {
    source flow/carry.tcl
    constrain_carry $carry_budget
}
source $platform/setRC.tcl
read_rc_values
set_dont_use $dont_use
file mkdir $build/route

# global route and the repairs on its estimates
set route_reports $build/route
source flow/global_route.tcl

# antennas
repair_antennas sg13g2_antennanp -ratio_margin 30
detailed_placement
check_placement

# detailed route
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -output_drc $build/route/drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $build/route/antenna.rpt
check_placement

write_db $build/route/$top.odb
