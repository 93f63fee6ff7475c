source flow/config.tcl
source flow/open.tcl
read_db $build/5_pdn.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers
set_dont_use $dont_use

global_placement -timing_driven -density $place_density
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement

write_db $build/6_place.odb
write_def $build/6_place.def
write_verilog $build/6_place.v
