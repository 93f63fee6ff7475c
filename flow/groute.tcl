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
file mkdir $build/groute

# A trial layout stops at global routing, where its timing and congestion are judged.
set route_reports $build/groute
source flow/global_route.tcl

write_db $build/groute/$top.odb
write_def $build/groute/$top.def
