# hold delay at the memory inputs

proc cell_area {master} {
    set cell [[ord::get_db] findMaster $master]
    return [expr {[$cell getWidth] * [$cell getHeight] / 1e6}]
}

# the worst hold slack of each pin at one corner, for the pins under the margin
proc hold_slacks {pins corner margin} {
    set slacks {}
    set ends [find_timing_paths -path_delay min -corner $corner -to $pins -group_path_count [llength $pins] \
        -endpoint_path_count 1 -slack_max $margin]
    foreach end $ends {
        set name [get_full_name [get_property $end endpoint]]
        dict set slacks $name [list [get_property $end slack] [get_full_name [get_property $end startpoint]]]
    }
    return $slacks
}

# the memory input pins that miss hold by more than the margin at either corner, each with its miss
# at the fast and the slow corner and the start of its worst path
proc short_memory_pins {margin} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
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
    set short {}
    foreach name [lsort -unique [concat [dict keys $fast] [dict keys $slow]]] {
        set need_fast 0.0
        set need_slow 0.0
        set start ""
        if {[dict exists $fast $name]} {
            lassign [dict get $fast $name] slack start
            set need_fast [expr {$margin - $slack}]
        }
        if {[dict exists $slow $name]} {
            lassign [dict get $slow $name] slack slow_start
            set need_slow [expr {$margin - $slack}]
            if {$need_slow >= $need_fast} { set start $slow_start }
        }
        dict set short $name [list $need_fast $need_slow $start]
    }
    return $short
}

# worst setup slack through each pin, in functional mode where the revision repairs setup so
proc setup_slacks {names func_setup} {
    if {$func_setup} { set_case_analysis 0 [get_ports {test_mode scan_en}] }
    set slacks {}
    foreach name $names { dict set slacks $name [get_property [get_pins $name] slack_max] }
    if {$func_setup} { unset_case_analysis [get_ports {test_mode scan_en}] }
    return $slacks
}

# The chain of least area whose early delay covers the need at both corners and whose late delay
# at the slow corner stays within the room that setup leaves, or none.
proc hold_chain {cells need_fast need_slow room} {
    set best {}
    set best_area 0.0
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
        if {[llength $chain] && $slow * 1.05 <= $room && $fast >= $need_fast && $slow * 0.95 >= $need_slow} {
            if {![llength $best] || $area < $best_area} {
                set best $chain
                set best_area $area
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
    return $best
}

# a chain of cells from a net to the given loads, its cells at a point
proc insert_chain {net loads chain name x y} {
    set block [ord::get_db_block]
    foreach iterm $loads { $iterm disconnect }
    set feed $net
    set step 0
    foreach master $chain {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_$step]
        set out [odb::dbNet_create $block ${name}_${step}_net]
        [$inst findITerm A] connect $feed
        [$inst findITerm X] connect $out
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set feed $out
        incr step
    }
    foreach iterm $loads { $iterm connect $feed }
}

proc chain_area {chain} {
    set area 0.0
    foreach master $chain { set area [expr {$area + [cell_area $master]}] }
    return $area
}

proc time_chains {} {
    detailed_placement
    global_route
    estimate_parasitics -global_routing
}

# chains beside the memory pins that miss hold, where the pins have setup room for them; the pins
# of one net share a chain sized for the worst of them, and the net's other loads stay on the driver
proc pin_chains {cells margin setup_keep func_setup name} {
    set block [ord::get_db_block]
    set short [short_memory_pins $margin]
    set setup [setup_slacks [dict keys $short] $func_setup]
    set groups {}
    dict for {pin item} $short {
        lassign [split $pin /] inst_name pin_name
        set iterm [[$block findInst $inst_name] findITerm $pin_name]
        dict lappend groups [[$iterm getNet] getName] $iterm
    }
    set index 0
    set area 0.0
    set no_room {}
    dict for {net_name iterms} $groups {
        set need_fast 0.0
        set need_slow 0.0
        set room 1e9
        set sx 0
        set sy 0
        foreach iterm $iterms {
            set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            lassign [dict get $short $pin] pin_fast pin_slow
            set need_fast [expr {max($need_fast, $pin_fast)}]
            set need_slow [expr {max($need_slow, $pin_slow)}]
            set room [expr {min($room, [dict get $setup $pin] - $setup_keep)}]
            lassign [$iterm getAvgXY] found x y
            incr sx $x
            incr sy $y
        }
        set chain [hold_chain $cells $need_fast $need_slow $room]
        if {![llength $chain]} {
            foreach iterm $iterms {
                set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                dict set no_room $pin [dict get $short $pin]
            }
            continue
        }
        insert_chain [$block findNet $net_name] $iterms $chain ${name}_$index \
            [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]
        set area [expr {$area + [chain_area $chain]}]
        incr index
    }
    puts [format "memory hold chains at pins: %d pins short on %d nets, %d chains of %.0f um2, %d pins without setup room" \
        [dict size $short] [dict size $groups] $index $area [dict size $no_room]]
    return $no_room
}

# chains at the register that starts the worst path of each given pin, on its output beside it,
# where every path through that output has setup room for them
proc register_chains {cells pins setup_keep func_setup name} {
    set block [ord::get_db_block]
    set starts {}
    dict for {pin item} $pins {
        lassign $item need_fast need_slow start
        if {[llength [split $start /]] != 2} continue
        lassign [split $start /] inst_name pin_name
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL" || ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[llength [[$iterm getNet] getBTerms]]} continue
        if {[dict exists $starts $start]} {
            lassign [dict get $starts $start] old_fast old_slow
            set need_fast [expr {max($need_fast, $old_fast)}]
            set need_slow [expr {max($need_slow, $old_slow)}]
        }
        dict set starts $start [list $need_fast $need_slow]
    }
    set room [setup_slacks [dict keys $starts] $func_setup]
    set index 0
    set area 0.0
    dict for {start needs} $starts {
        lassign $needs need_fast need_slow
        set chain [hold_chain $cells $need_fast $need_slow [expr {[dict get $room $start] - $setup_keep}]]
        if {![llength $chain]} continue
        lassign [split $start /] inst_name pin_name
        set inst [$block findInst $inst_name]
        set net [[$inst findITerm $pin_name] getNet]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        lassign [$inst getLocation] x y
        insert_chain $net $loads $chain ${name}_$index $x $y
        set area [expr {$area + [chain_area $chain]}]
        incr index
    }
    puts [format "memory hold chains at registers: %d starting registers, %d chains of %.0f um2" \
        [dict size $starts] $index $area]
}

# Memory inputs that miss hold get chains of delay cells, each the chain of least area that covers
# the miss at both corners: beside the pins where setup leaves the first room of setup_keep, then at
# the register that starts the worst path of each pin left, and again beside the pins where setup
# leaves the second room. The repair that follows mends what is left.
#
# The write data of the histogram memories mixes a short path from the store registers with the
# long update path, so the delay for the store path goes on the store register. Left to the stock
# repair, such a pin gets several times its slow-corner miss (1.4 ns of delay for a 0.4 ns miss at
# D0's u_hist_s3_l0 B_DIN[31]), all of it in the update loop.
proc add_memory_hold_chains {cells margin setup_keep func_setup} {
    lassign $setup_keep first_keep second_keep
    set no_room [pin_chains $cells $margin $first_keep $func_setup sram_hold_pin]
    if {[dict size $no_room]} {
        register_chains $cells $no_room $first_keep $func_setup sram_hold_start
        time_chains
        pin_chains $cells $margin $second_keep $func_setup sram_hold_end
    }
    time_chains
}
