# hold delay at the memory inputs

# the worst hold slack of each pin at one corner, for the pins under the margin
proc hold_slacks {pins corner margin} {
    set slacks {}
    set ends [find_timing_paths -path_delay min -corner $corner -to $pins -group_path_count [llength $pins] \
        -endpoint_path_count 1 -slack_max $margin]
    foreach end $ends {
        dict set slacks [get_full_name [get_property $end endpoint]] [get_property $end slack]
    }
    return $slacks
}

# The chain of least area whose early delay covers the need at both corners and whose late delay
# at the slow corner stays within the room that setup leaves. Where no chain covers the need
# within the room, the longest chain that fits is taken and the repair mends the rest.
proc hold_chain {cells need_fast need_slow room} {
    set best {}
    set best_area 0.0
    set longest {}
    set longest_delay 0.0
    set counts [lrepeat [expr {[llength $cells] / 3}] 0]
    while 1 {
        set fast 0.0
        set slow 0.0
        set area 0.0
        set chain {}
        foreach count $counts {master fast_delay slow_delay} $cells {
            set fast [expr {$fast + $count * $fast_delay * 0.95}]
            set slow [expr {$slow + $count * $slow_delay}]
            set area [expr {$area + $count * [cell_area $master]}]
            lappend chain {*}[lrepeat $count $master]
        }
        if {[llength $chain] && $slow * 1.05 <= $room} {
            if {$fast >= $need_fast && $slow * 0.95 >= $need_slow} {
                if {![llength $best] || $area < $best_area} {
                    set best $chain
                    set best_area $area
                }
            } elseif {$slow > $longest_delay} {
                set longest $chain
                set longest_delay $slow
            }
        }
        # next combination, up to four of each cell
        set i 0
        while {$i < [llength $counts] && [lindex $counts $i] == 4} {
            lset counts $i 0
            incr i
        }
        if {$i == [llength $counts]} break
        lset counts $i [expr {[lindex $counts $i] + 1}]
    }
    return [expr {[llength $best] ? $best : $longest}]
}

proc cell_area {master} {
    set cell [[ord::get_db] findMaster $master]
    return [expr {[$cell getWidth] * [$cell getHeight] / 1e6}]
}

# Each memory input net whose pins miss hold by more than the margin gets a chain of delay cells
# between its driver and those pins, beside the pins. Pins of one net share a chain sized for the
# worst of them, and the net's other loads stay on the driver.
proc add_memory_hold_chains {cells margin setup_keep func_setup} {
    set block [ord::get_db_block]
    set pins {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    set pin_objects [get_pins $pins]
    set fast [hold_slacks $pin_objects fast $margin]
    set slow [hold_slacks $pin_objects slow $margin]

    # setup slack of the pins that need delay, in functional mode where the revision repairs setup so
    set short [lsort -unique [concat [dict keys $fast] [dict keys $slow]]]
    if {$func_setup} { set_case_analysis 0 [get_ports {test_mode scan_en}] }
    set setup {}
    foreach name $short { dict set setup $name [get_property [get_pins $name] slack_max] }
    if {$func_setup} { unset_case_analysis [get_ports {test_mode scan_en}] }

    set groups {}
    foreach name $short {
        lassign [split $name /] inst_name pin_name
        set iterm [[$block findInst $inst_name] findITerm $pin_name]
        dict lappend groups [[$iterm getNet] getName] $iterm
    }

    set index 0
    set added 0
    set area 0.0
    set short_of 0
    dict for {net_name iterms} $groups {
        set need_fast 0.0
        set need_slow 0.0
        set room 1e9
        set sx 0
        set sy 0
        foreach iterm $iterms {
            set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            if {[dict exists $fast $name]} { set need_fast [expr {max($need_fast, $margin - [dict get $fast $name])}] }
            if {[dict exists $slow $name]} { set need_slow [expr {max($need_slow, $margin - [dict get $slow $name])}] }
            set room [expr {min($room, [dict get $setup $name] - $setup_keep)}]
            lassign [$iterm getAvgXY] found x y
            incr sx $x
            incr sy $y
        }
        set chain [hold_chain $cells $need_fast $need_slow $room]
        if {![llength $chain]} {
            incr short_of
            continue
        }
        set x [expr {$sx / [llength $iterms]}]
        set y [expr {$sy / [llength $iterms]}]
        foreach iterm $iterms { $iterm disconnect }
        set feed [$block findNet $net_name]
        set step 0
        foreach master $chain {
            set cell [[ord::get_db] findMaster $master]
            set inst [odb::dbInst_create $block $cell sram_hold_${index}_$step]
            set out [odb::dbNet_create $block sram_hold_${index}_${step}_net]
            [$inst findITerm A] connect $feed
            [$inst findITerm X] connect $out
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            set feed $out
            set area [expr {$area + [cell_area $master]}]
            incr added
            incr step
        }
        foreach iterm $iterms { $iterm connect $feed }
        incr index
    }
    puts [format "memory hold chains: %d pins on %d nets, %d delay cells of %.0f um2, %d nets without room for a chain" \
        [llength $short] [dict size $groups] $added $area $short_of]
}
