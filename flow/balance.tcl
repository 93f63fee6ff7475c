proc tap_sinks {tap} {
    set sinks {}
    set stack [list [[$tap findITerm X] getNet]]
    while {[llength $stack]} {
        set net [lindex $stack 0]
        set stack [lrange $stack 1 end]
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
                lappend stack [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
            } elseif {$master eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend stack [[$inst findITerm GCLK] getNet]
            } else {
                lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $sinks
}

proc pin_arrival {name} {
    set value [get_property [get_pins $name] arrival_max_rise]
    if {$value eq "" || $value > 1e6} { return "" }
    return $value
}

proc mean_arrival {pins} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set arrival [pin_arrival $pin]
        if {$arrival eq ""} continue
        set sum [expr {$sum + $arrival}]
        incr count
    }
    if {!$count} { return "" }
    return [expr {$sum / $count}]
}

# delay cells ahead of a tap, the one next to the tap first
proc padding_chain {tap} {
    set chain {}
    set input [$tap findITerm A]
    while {1} {
        set driver ""
        foreach iterm [[$input getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match [$tap getName]_delay_* [$driver getName]]} break
        lappend chain $driver
        set input [$driver findITerm A]
    }
    return $chain
}

proc cell_delay {inst} {
    set in [pin_arrival "[$inst getName]/A"]
    set out [pin_arrival "[$inst getName]/X"]
    if {$in eq "" || $out eq ""} { return 0.0 }
    return [expr {$out - $in}]
}

# One round: every tap is brought to the latest mean sink arrival that a tap reaches once its own
# delay cells are taken out. Early taps get cells of the given kind, late ones lose some of theirs.
proc balance_round {taps cell unit label} {
    set block [ord::get_db_block]
    set means {}
    set floor {}
    foreach tap $taps {
        set mean [mean_arrival [tap_sinks $tap]]
        if {$mean eq ""} continue
        set padded 0.0
        foreach inst [padding_chain $tap] { set padded [expr {$padded + [cell_delay $inst]}] }
        dict set means [$tap getName] $mean
        dict set floor [$tap getName] [expr {$mean - $padded}]
    }
    # the unit is the mean delay of the cells of this kind already in place, where there are some
    set delays {}
    foreach tap $taps {
        foreach inst [padding_chain $tap] {
            if {[[$inst getMaster] getName] eq $cell} { lappend delays [cell_delay $inst] }
        }
    }
    if {[llength $delays] >= 5} { set unit [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}] }
    set target [tcl::mathfunc::max {*}[dict values $floor]]
    set early [tcl::mathfunc::min {*}[dict values $means]]
    set late [tcl::mathfunc::max {*}[dict values $means]]
    puts [format "tap balance, %s: mean sink arrival %.3f to %.3f ns, aim %.3f ns, cell delay %.3f ns" \
        $label $early $late $target $unit]
    set added 0
    set removed 0
    foreach tap $taps {
        set name [$tap getName]
        if {![dict exists $means $name]} continue
        set change [expr {$target - [dict get $means $name]}]

        # a late tap loses delay cells, the one next to the tap first, and takes fine ones back
        # where a coarse cell overshoots
        foreach inst [padding_chain $tap] {
            if {$change > -$unit / 2} break
            set delay [cell_delay $inst]
            set input [$tap findITerm A]
            set out [$input getNet]
            set feed [[$inst findITerm A] getNet]
            $input disconnect
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $out
            $input connect $feed
            set change [expr {$change + $delay}]
            incr removed
        }

        set box [$tap getBBox]
        set input [$tap findITerm A]
        for {set i 0} {$i < round($change / $unit)} {incr i} {
            set index 0
            while {[$block findInst ${name}_delay_$index] ne "NULL"} { incr index }
            set delay [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${name}_delay_$index]
            set net [odb::dbNet_create $block ${name}_delayed_$index]
            [$delay findITerm A] connect [$input getNet]
            [$delay findITerm X] connect $net
            $input disconnect
            $input connect $net
            $delay setLocation [$box xMin] [$box yMin]
            $delay setPlacementStatus PLACED
            incr added
        }
    }
    puts "tap balance, $label: $added delay cells added, $removed removed"
    return [expr {$added + $removed}]
}

proc clock_taps {} {
    set taps {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^clock_tap_\d+$} [$inst getName]]} { lappend taps $inst }
    }
    return $taps
}
