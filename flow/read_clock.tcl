# early read clocks of the SRAMs

proc read_register_clocks {memory} {
    set pins {}
    foreach data [$memory getITerms] {
        if {![string match A_DOUT* [[$data getMTerm] getName]] || [$data getNet] eq "NULL"} continue
        foreach load [[$data getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "D"} { lappend pins "[[$load getInst] getName]/CLK" }
        }
    }
    return [lsort -unique $pins]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { incr count }
    }
    return $count
}

# Nets of the tree above a leaf, each with the arrival at its driver's output, up to the tap. Only
# nets of the leaf's polarity are listed, since an inverting leaf sits on the other phase.
proc tree_above {leaf} {
    set found {}
    set net $leaf
    set inverted 0
    while {1} {
        set driver [net_driver $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_buf* $master] && ![string match sg13g2_inv* $master]} break
        if {[string match sg13g2_inv* $master]} { set inverted [expr {!$inverted}] }
        if {[string match clock_tap_* [$inst getName]]} break
        set net [[$inst findITerm A] getNet]
        set upper [net_driver $net]
        if {$upper eq ""} break
        if {!$inverted} {
            lappend found [list $net [pin_arrival "[[$upper getInst] getName]/[[$upper getMTerm] getName]"]]
        }
    }
    return $found
}

proc read_clock_lead {memory} {
    set arrival [pin_arrival "[$memory getName]/A_CLK"]
    set mean [mean_arrival [read_register_clocks $memory]]
    if {$arrival eq "" || $mean eq ""} { error "no arrival at the read clock of [$memory getName]" }
    return [expr {$mean - $arrival}]
}

proc time_tree {} {
    global_route
    estimate_parasitics -global_routing
}

# the cells between a tree net and a read clock pin, built anew for each try
proc read_clock_chain {memory net cells} {
    set block [ord::get_db_block]
    set pin [$memory findITerm A_CLK]
    set name clock_read_[string map {. _ / _} [$memory getName]]
    foreach inst [$block getInsts] {
        if {[string match ${name}_* [$inst getName]]} {
            set output [[$inst getMaster] findMTerm [expr {[string match *inv* [[$inst getMaster] getName]] ? "Y" : "X"}]]
            set out [[$inst findITerm [$output getName]] getNet]
            odb::dbInst_destroy $inst
            if {$out ne "NULL"} { odb::dbNet_destroy $out }
        }
    }
    $pin disconnect
    lassign [$pin getAvgXY] found x y
    set feed $net
    set index 0
    foreach cell $cells {
        set master [[ord::get_db] findMaster $cell]
        set inst [odb::dbInst_create $block $master ${name}_$index]
        set out [odb::dbNet_create $block ${name}_${index}_clock]
        [$inst findITerm A] connect $feed
        [$inst findITerm [expr {[string match *inv* $cell] ? "Y" : "X"}]] connect $out
        $inst setLocation $x [expr {$y - [$master getHeight]}]
        $inst setPlacementStatus PLACED
        set feed $out
        incr index
    }
    $pin connect $feed
}

proc read_clock_cells {memory} {
    set cells {}
    set name clock_read_[string map {. _ / _} [$memory getName]]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ${name}_* [$inst getName]]} { lappend cells $inst }
    }
    return $cells
}

# Each read clock pin moves up its leaf's tree to the lowest net that arrives at least the window's
# low end ahead of its read registers. Where that net is too early, cells between the net and the
# pin take up the difference: an inverter pair, which is faster than any buffer, then buffers from
# the strongest to the weakest. A pin that steps past the window to a choice already tried keeps
# the choice that came nearest the aim.
proc lead_read_clocks {low high} {
    set block [ord::get_db_block]
    set aim [expr {($low + $high) / 2}]
    set choices {{} {sg13g2_inv_8 sg13g2_inv_8} {sg13g2_inv_4 sg13g2_inv_8} sg13g2_buf_16 sg13g2_buf_8
        sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}
    set memories {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend memories $inst }
    }

    time_tree
    set feeds {}
    set choice {}
    foreach memory $memories {
        set pin [$memory findITerm A_CLK]
        set leaf [$pin getNet]
        set mean [mean_arrival [read_register_clocks $memory]]
        set chosen ""
        foreach candidate [tree_above $leaf] {
            lassign $candidate net arrival
            if {[load_count $net] >= 8} continue
            if {$mean - $arrival >= $low + 0.01} {
                set chosen $net
                set lead [expr {$mean - $arrival}]
                break
            }
        }
        if {$chosen eq ""} { error "no net of the tree above [$leaf getName] leads [$memory getName]'s read registers by $low ns" }
        dict set feeds [$memory getName] $chosen
        dict set choice [$memory getName] [expr {$lead > $high ? [lsearch $choices sg13g2_buf_8] : 0}]
        read_clock_chain $memory $chosen [lindex $choices [dict get $choice [$memory getName]]]
        puts [format "%s/A_CLK moves from %s to %s, which leads its read registers by %.3f ns" \
            [$memory getName] [$leaf getName] [$chosen getName] $lead]
    }
    detailed_placement

    set tried {}
    set settled {}
    for {set round 0} {$round < [llength $choices]} {incr round} {
        time_tree
        set changed 0
        foreach memory $memories {
            set name [$memory getName]
            if {$name in $settled} continue
            set index [dict get $choice $name]
            set lead [read_clock_lead $memory]
            dict set tried $name $index $lead
            if {$lead > $high} {
                set next [expr {$index + 1}]
            } elseif {$lead < $low} {
                set next [expr {$index - 1}]
            } else {
                lappend settled $name
                continue
            }
            if {$next < 0 || $next >= [llength $choices] || [dict exists $tried $name $next]} {
                set next $index
                dict for {other value} [dict get $tried $name] {
                    if {abs($value - $aim) < abs([dict get $tried $name $next] - $aim)} { set next $other }
                }
                lappend settled $name
            }
            if {$next != $index} {
                dict set choice $name $next
                read_clock_chain $memory [dict get $feeds $name] [lindex $choices $next]
                incr changed
            }
        }
        puts "read clocks, round $round: $changed changed"
        if {!$changed} break
        detailed_placement
    }

    time_tree
    foreach memory $memories {
        set cells [lmap inst [read_clock_cells $memory] { [$inst getMaster] getName }]
        puts [format "%s/A_CLK arrives %.3f ns ahead of its read registers, from %s through %s" [$memory getName] \
            [read_clock_lead $memory] [[dict get $feeds [$memory getName]] getName] \
            [expr {[llength $cells] ? [join $cells {, }] : "no cell"}]]
        foreach inst [read_clock_cells $memory] {
            $inst setDoNotTouch 1
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} { [$iterm getNet] setDoNotTouch 1 }
            }
        }
    }
}
