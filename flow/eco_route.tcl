source flow/config.tcl
set threads 6
source flow/corners.tcl
read_db $build/route/$top.odb
set ::test_ports_free 1
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock Metal3-Metal4
set_dont_use $dont_use
file mkdir $build/eco_route
set block [ord::get_db_block]

# nets and cells at the markers that the router left
set marked {}
set boxes {}
set report [open $build/route/drc.rpt]
while {[gets $report line] >= 0} {
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
        if {$name ni {VDD VSS}} { dict set marked $name 1 }
    }
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
        lappend boxes [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * 1000)} }]
    }
}
close $report
set crowded {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set cell [$inst getBBox]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {[$cell xMin] <= $x1 && [$cell xMax] >= $x0 && [$cell yMin] <= $y1 && [$cell yMax] >= $y0} {
            lappend crowded $inst
            break
        }
    }
}
puts "eco: [llength $boxes] markers on [dict size $marked] nets and [llength $crowded] cells"

# Most markers are Metal1 spacing between a pin and the rail where two cells abut, so those cells
# get a site of room on each side and their nets are routed again.
if {[llength $crowded]} {
    set_placement_padding -instances [lmap inst $crowded { $inst getName }] -left 1 -right 1
}

# timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set before [open $build/eco_route/timing_before.rpt w]
puts $before "setup [sta::worst_slack -max] hold [sta::worst_slack -min]"
close $before
report_worst_slack -max
report_worst_slack -min

# Slew and load repair, hold padding and setup repair on the extracted wires, then the diodes.
# Cells that these add, resize or move take their nets along into the new route. The slew margin
# keeps the nets that the routed wires slowed clear of the library's 2.507 ns limit.
set places {}
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set antennas_before [check_antennas -report_file $build/eco_route/antenna_before.rpt]
remove_fillers
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin 0.03
repair_antennas sg13g2_antennanp -ratio_margin 20
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $places $name] && [dict get $places $name] eq $now && $inst ni $crowded} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set marked [$net getName] 1 }
    }
}
puts "eco: [dict size $marked] nets routed again"
foreach name [dict keys $marked] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -output_drc $build/eco_route/drc.rpt -droute_end_iter 64 -verbose 1
set antennas_after [check_antennas -report_file $build/eco_route/antenna.rpt]

# Rerouted long nets can break antenna rules again, so diodes and routing repeat, up to three times.
for {set round 0} {$round < 3 && $antennas_after > 0} {incr round} {
    repair_antennas sg13g2_antennanp -ratio_margin 20
    detailed_placement
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
        -output_drc $build/eco_route/drc.rpt -droute_end_iter 64 -verbose 1
    set antennas_after [check_antennas -report_file $build/eco_route/antenna.rpt]
}
puts "eco: antenna violations $antennas_before before, $antennas_after after"

# Plain fill only, since IHP's decap cells break rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

write_db $build/eco_route/$top.odb
