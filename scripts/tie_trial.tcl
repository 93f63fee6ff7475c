# The tie-cell scheme of flow/ties.tcl on a revision's power-grid database at one reach (TIE_RADIUS,
# um), with one global placement and no repair: tie cells, their area and their loads.
source flow/settings.tcl
source flow/open.tcl
source flow/ties.tcl
read_db $build/5_pdn.odb
read_sdc constraints/func.sdc
foreach sdc $revision_sdc { read_sdc $sdc }
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers
set_dont_use $dont_use

remove_constant_chains
repair_tie_fanout -separation 1.0 [get_lib_pins */sg13g2_tiehi/L_HI]
repair_tie_fanout -separation 1.0 [get_lib_pins */sg13g2_tielo/L_LO]
hold_ties
global_placement -timing_driven -density $place_density
set radius $::env(TIE_RADIUS)
if {$radius > 0} { cluster_ties $radius [lindex $tie_cluster 1] }

set ties 0
set area 0.0
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni {sg13g2_tiehi sg13g2_tielo}} continue
    incr ties
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    dict incr counts [llength [input_loads [[output_iterm $inst] getNet]]]
}
puts [format "trial reach %s um: %d tie cells, %.1f um2, loads per tie cell: %s" $radius $ties $area \
    [join [lmap loads [lsort -integer [dict keys $counts]] { string cat "$loads: [dict get $counts $loads]" }] ", "]]
