# scan-enable tree from the placement

proc is_repeater {master} {
    expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]
        || [string match sg13g2_dlygate* $master]}
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {$found} { return [list $x $y] }
    return [centre [$iterm getInst]]
}

# Every pin that a net reaches through buffers and inverters, with its polarity, and the buffers and
# inverters on the way.
proc enable_cone {net} {
    set pins {}
    set repeaters {}
    set front [list [list $net 0]]
    while {[llength $front]} {
        set next {}
        foreach item $front {
            lassign $item current inverted
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set output [output_iterm $inst]
                if {[is_repeater $master] && $output ne "NULL"} {
                    lappend repeaters $inst
                    if {[$output getNet] ne "NULL"} {
                        lappend next [list [$output getNet] [expr {$inverted ^ [string match sg13g2_inv* $master]}]]
                    }
                } else {
                    lappend pins [list $iterm $inverted]
                }
            }
        }
        set front $next
    }
    return [list $pins $repeaters]
}

# Groups of at most size items, by halving the set across its longer side in proportion to the
# groups that each half takes, so that every group but a few is full.
proc split_groups {items size} {
    set count [llength $items]
    set groups [expr {($count + $size - 1) / $size}]
    if {$groups <= 1} { return [list $items] }
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
    set cut [expr {round(double($count) * ($groups / 2) / $groups)}]
    return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $size] \
        [split_groups [lrange $sorted $cut end] $size]]
}

proc group_centre {group} {
    set sx 0
    set sy 0
    foreach item $group {
        incr sx [lindex $item 1]
        incr sy [lindex $item 2]
    }
    list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
}

# The tree under the scan-enable port. The buffers and inverters that synthesis and placement left
# on it go, and with them the stubs that stitching left without loads. Leaf buffers drive eight
# pins, the next level eight leaves and the levels above four each.
proc build_scan_enable_tree {port_name resistance_factor slew_goal} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set port [$block findBTerm $port_name]
    set root_net [$port getNet]

    lassign [enable_cone $root_net] pins repeaters
    set old_nets {}
    foreach inst $repeaters {
        set net [[output_iterm $inst] getNet]
        if {$net ne "NULL"} {
            if {[llength [$net getBTerms]]} { error "[$net getName] in the cone of $port_name drives a port" }
            lappend old_nets $net
        }
    }
    set plain {}
    set inverted {}
    foreach item $pins {
        lassign $item iterm polarity
        if {[[$iterm getInst] isDoNotTouch]} { error "[[$iterm getInst] getName] on $port_name is held" }
        lassign [pin_point $iterm] x y
        $iterm disconnect
        if {$polarity} { lappend inverted [list $iterm $x $y] } else { lappend plain [list $iterm $x $y] }
    }
    foreach inst $repeaters { odb::dbInst_destroy $inst }
    foreach net $old_nets { odb::dbNet_destroy $net }
    puts "scan enable: [llength $plain] pins, [llength $inverted] of the other polarity,\
        [llength $repeaters] buffers and inverters removed"

    # Leaf drivers sit at their pins' centre, upper drivers are placed later. Pins of the other
    # polarity, the memories' access gates, get an inverter each, which joins one level up.
    set drivers {}
    set parent {}
    set joining {}
    set level 0
    set index 0
    foreach item $inverted {
        lassign $item load x y
        set name scan_enable_invert_$index
        set inst [odb::dbInst_create $block [$db findMaster sg13g2_inv_1] ${name}_inverter]
        set net [odb::dbNet_create $block $name]
        [$inst findITerm Y] connect $net
        $load connect $net
        place_near $inst $x $y
        dict set drivers $inst [list $level $net]
        lappend joining [list [$inst findITerm A] $x $y]
        incr index
    }
    set items $plain
    while {$level == 0 || [llength $items] > 1} {
        set next {}
        set index 0
        foreach group [split_groups $items [expr {$level < 2 ? 8 : 4}]] {
            set name scan_enable_${level}_$index
            set inst [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] ${name}_buffer]
            set net [odb::dbNet_create $block $name]
            [$inst findITerm X] connect $net
            foreach item $group {
                set load [lindex $item 0]
                $load connect $net
                set child [$load getInst]
                if {[dict exists $drivers $child]} { dict set parent $child $inst }
            }
            lassign [group_centre $group] x y
            place_near $inst $x $y
            dict set drivers $inst [list $level $net]
            lappend next [list [$inst findITerm A] $x $y]
            incr index
        }
        set items [concat $next $joining]
        set joining {}
        incr level
    }
    set root [[lindex $items 0 0] getInst]
    if {![string match sg13g2_buf* [[$root getMaster] getName]]} { error "the scan-enable tree has no root buffer" }
    [$root findITerm A] connect $root_net
    place_near $root {*}[port_centre $port_name]

    # Each upper driver moves to the mean of its parent and its loads, which shares the long way from
    # the port out between the levels rather than leaving it to the top nets.
    set children {}
    dict for {child above} $parent { dict lappend children $above $child }
    set upper {}
    foreach inst [dict keys $children] {
        if {$inst ne $root} { lappend upper $inst }
    }
    for {set pass 0} {$pass < 40} {incr pass} {
        foreach inst $upper {
            lassign [centre [dict get $parent $inst]] px py
            set sx 0
            set sy 0
            set loads [dict get $children $inst]
            foreach child $loads {
                lassign [centre $child] cx cy
                incr sx $cx
                incr sy $cy
            }
            set count [llength $loads]
            place_near $inst [expr {($px + $sx) / ($count + 1)}] [expr {($py + $sy) / ($count + 1)}]
        }
    }

    # Every driver moves to the nearest point of a row, off the memories and the channels' keep-outs,
    # so that the legalizer leaves it near where it is sized.
    set rows [lmap row [$block getRows] {
        set box [$row getBBox]
        list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    dict for {inst entry} $drivers {
        set width [[$inst getMaster] getWidth]
        lassign [$inst getLocation] x y
        set nearest ""
        foreach row $rows {
            lassign $row left bottom right top
            set rx [expr {min(max($x, $left), $right - $width)}]
            set distance [expr {abs($rx - $x) + abs($bottom - $y)}]
            if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance $rx $bottom] }
        }
        place_near $inst {*}[lrange $nearest 1 2]
    }

    # Sizes from the leaves up, each driver the smallest that meets the goal on wires of
    # resistance_factor times the flow's resistance, so that a driver's size follows from its loads'
    # own sizes. A second sweep takes the input slews that the first one left.
    set families {
        buf {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
        inv {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
    }
    scale_wire_resistance $resistance_factor
    estimate_parasitics -placement
    for {set sweep 0} {$sweep < 2} {incr sweep} {
        for {set at 0} {$at < $level} {incr at} {
            dict for {inst entry} $drivers {
                lassign $entry driver_level net
                if {$driver_level != $at} continue
                set family [dict get $families [expr {[string match sg13g2_inv* [[$inst getMaster] getName]] ? "inv" : "buf"}]]
                foreach master $family {
                    if {[[$inst getMaster] getName] ne $master} { replace_cell [$inst getName] $master }
                    if {[net_slew $net] <= $slew_goal} break
                }
            }
        }
    }
    set worst 0.0
    dict for {inst entry} $drivers { set worst [expr {max($worst, [net_slew [lindex $entry 1]])}] }
    scale_wire_resistance 1.0
    estimate_parasitics -placement
    set flow_worst 0.0
    dict for {inst entry} $drivers { set flow_worst [expr {max($flow_worst, [net_slew [lindex $entry 1]])}] }

    set counts {}
    dict for {inst entry} $drivers { dict incr counts [[$inst getMaster] getName] }
    puts [format "scan enable: %d drivers in %d levels (%s), slowest net %.3f ns on the flow's wires,\
        %.3f ns at %.1f times their resistance" [dict size $drivers] $level \
        [join [lmap {name count} $counts { string cat "$count $name" }] ", "] $flow_worst $worst $resistance_factor]

    # held from here on, so that no repair buffers, resizes or removes them
    $root_net setDoNotTouch 1
    dict for {inst entry} $drivers {
        $inst setDoNotTouch 1
        [lindex $entry 1] setDoNotTouch 1
    }
    return [dict keys $drivers]
}

# The flow's signal wire per um, in the units of set_wire_rc (kohm and pF), is kept from the first
# call, so that a factor of 1 puts it back.
proc scale_wire_resistance {factor} {
    global wire_per_um
    if {![info exists wire_per_um]} {
        set corner [sta::cmd_corner]
        set wire_per_um [list [expr {[rsz::wire_signal_resistance $corner] * 1e-9}] \
            [expr {[rsz::wire_signal_capacitance $corner] * 1e6}]]
    }
    lassign $wire_per_um resistance capacitance
    set_wire_rc -signal -resistance [expr {$resistance * $factor}] -capacitance $capacitance
}

proc net_slew {net} {
    set slew 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
        set value [get_property $pin slew_max]
        if {$value ne "" && $value > $slew} { set slew $value }
    }
    return $slew
}

proc report_moves {cells places} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set worst 0
    set worst_name ""
    foreach inst $cells place $places {
        lassign [centre $inst] x y
        lassign $place px py
        set moved [expr {abs($x - $px) + abs($y - $py)}]
        if {$moved > $worst} {
            set worst $moved
            set worst_name [$inst getName]
        }
    }
    puts [format "scan enable: legalizing moved the drivers by up to %.1f um (%s)" \
        [expr {double($worst) / $dbu}] $worst_name]
}
