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

# chains of cells between a tree net and a read clock pin, with the delay of each from the net's
# driver to the pin as run d0-r5 measured it on extracted wires, ns; single buffers of every drive
# come within 0.035 ns of each other. The inverter pairs led by a drive-1 inverter and the chains
# of two and three weak buffers came in release 1.4, when D0's capture memories found no choice
# between 0.155 and 0.32 ns. Their delays are the cells' own at the slow corner times 1.3, the
# ratio of the measured pairs, and the drive-1 pair's is as the tree stage measured it.
set read_clock_chains {
    {} 0.0
    {sg13g2_inv_16 sg13g2_inv_16} 0.10
    {sg13g2_inv_8 sg13g2_inv_8} 0.12
    {sg13g2_buf_1} 0.12
    {sg13g2_inv_4 sg13g2_inv_4} 0.14
    {sg13g2_buf_4} 0.145
    {sg13g2_buf_2} 0.15
    {sg13g2_buf_16} 0.15
    {sg13g2_buf_8} 0.155
    {sg13g2_inv_1 sg13g2_inv_1} 0.15
    {sg13g2_inv_1 sg13g2_inv_4} 0.19
    {sg13g2_inv_1 sg13g2_inv_8} 0.27
    {sg13g2_buf_1 sg13g2_buf_1} 0.28
    {sg13g2_buf_2 sg13g2_buf_2} 0.30
    {sg13g2_buf_8 sg13g2_buf_8} 0.32
    {sg13g2_buf_4 sg13g2_buf_4} 0.35
    {sg13g2_buf_1 sg13g2_buf_1 sg13g2_buf_1} 0.40
    {sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_2} 0.43
    {sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_4} 0.51
}

proc read_clock_cells {memory} {
    set cells {}
    set name clock_read_[string map {. _ / _} [$memory getName]]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ${name}_* [$inst getName]]} { lappend cells $inst }
    }
    return $cells
}

# A read clock pin is fed from a net of its leaf's tree, directly or through cells that take up
# part of that net's lead: an inverter pair or one to three buffers, in steps of about 0.01 to
# 0.08 ns. Each choice's lead is first
# estimated from the net's arrival and a nominal delay of its cells, and the choices are ranked by
# it. A pin starts on the choice nearest the middle of the window and, while its measured lead is
# outside the window, moves to the untried choice that the measured error puts nearest the middle.
# One that no untried choice brings nearer keeps the choice that came nearest.
proc lead_read_clocks {low high routing_loss} {
    set block [ord::get_db_block]
    # The leads move by up to 0.03 ns in the repairs and legalization that follow, so the pins are
    # placed within the window's middle part. Extracted wires shorten each lead by about
    # routing_loss against the global-route estimate, so that part is raised by it.
    set low [expr {$low + 0.015 + $routing_loss}]
    set high [expr {$high - 0.015 + $routing_loss}]
    set aim [expr {($low + $high) / 2}]
    global read_clock_chains
    set chains $read_clock_chains
    set memories {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend memories $inst }
    }

    time_tree
    set ranking {}
    set position {}
    foreach memory $memories {
        set name [$memory getName]
        set leaf [[$memory findITerm A_CLK] getNet]
        set mean [mean_arrival [read_register_clocks $memory]]
        set options {}
        foreach candidate [tree_above $leaf] {
            lassign $candidate net arrival
            if {[load_count $net] >= 8} continue
            foreach {cells delay} $chains {
                set estimate [expr {$mean - $arrival - $delay}]
                if {$estimate > 0.0} { lappend options [list $estimate $net $cells] }
            }
        }
        if {![llength $options]} { error "no net of the tree above [$leaf getName] can lead the read registers of $name" }
        set options [lsort -real -decreasing -index 0 $options]
        set start 0
        for {set i 0} {$i < [llength $options]} {incr i} {
            if {abs([lindex $options $i 0] - $aim) < abs([lindex $options $start 0] - $aim)} { set start $i }
        }
        dict set ranking $name $options
        dict set position $name $start
        puts "$name: [llength $options] choices, leads by estimate [join [lmap option [lrange $options [expr {max(0, $start - 3)}] [expr {$start + 3}]] { format %.3f [lindex $option 0] }]]"

        lassign [lindex $options $start] estimate net cells
        read_clock_chain $memory $net $cells
        puts [format "%s/A_CLK moves from %s to %s with %d cells, %.3f ns ahead by estimate" \
            $name [$leaf getName] [$net getName] [llength $cells] $estimate]
    }
    detailed_placement

    # A pin that met the window, or kept its nearest choice, and was then moved by its neighbours'
    # changes (they share tree nets) searches again from its present measurement.
    set tried {}
    set settled {}
    for {set round 0} {$round < 12} {incr round} {
        time_tree
        set changed 0
        foreach memory $memories {
            set name [$memory getName]
            set index [dict get $position $name]
            set options [dict get $ranking $name]
            set lead [read_clock_lead $memory]
            puts [format "%s: choice %d, %.3f ns by estimate, %.3f ns measured" $name $index \
                [lindex $options $index 0] $lead]
            if {$lead >= $low && $lead <= $high} {
                dict set settled $name $lead
                continue
            }
            if {[dict exists $settled $name]} {
                if {abs($lead - [dict get $settled $name]) <= 0.005} continue
                dict unset settled $name
                dict set tried $name {}
            }
            dict set tried $name $index $lead
            # the next choice is the untried one that the measured error of this one, carried over,
            # puts nearest the middle
            set error [expr {$lead - [lindex $options $index 0]}]
            set next ""
            for {set i 0} {$i < [llength $options]} {incr i} {
                if {[dict exists $tried $name $i]} continue
                set expected [expr {[lindex $options $i 0] + $error}]
                if {$next eq "" || abs($expected - $aim) < abs([lindex $options $next 0] + $error - $aim)} { set next $i }
            }
            if {$next eq "" || abs([lindex $options $next 0] + $error - $aim) >= abs($lead - $aim)} {
                set next $index
                dict for {other value} [dict get $tried $name] {
                    if {abs($value - $aim) < abs([dict get $tried $name $next] - $aim)} { set next $other }
                }
                dict set settled $name [dict get $tried $name $next]
            }
            if {$next != $index} {
                dict set position $name $next
                lassign [lindex $options $next] estimate net cells
                read_clock_chain $memory $net $cells
                incr changed
            }
        }
        puts "read clocks, round $round: $changed changed"
        if {!$changed} break
        detailed_placement
    }

    time_tree
    foreach memory $memories {
        set name [$memory getName]
        lassign [lindex [dict get $ranking $name] [dict get $position $name]] estimate net
        set cells [lmap inst [read_clock_cells $memory] { [$inst getMaster] getName }]
        puts [format "%s/A_CLK arrives %.3f ns ahead of its read registers, from %s through %s" $name \
            [read_clock_lead $memory] [$net getName] [expr {[llength $cells] ? [join $cells {, }] : "no cell"}]]
        foreach inst [read_clock_cells $memory] {
            $inst setDoNotTouch 1
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} { [$iterm getNet] setDoNotTouch 1 }
            }
        }
    }
}

# On the routed layout, with extracted wires, a read clock whose lead has come within 0.005 ns of
# an end of its window moves to another choice of the tree stage (a tree net and the cells from
# it). The measured error of its present choice is carried over to the others, as in the tree
# stage, and a choice is taken only where it is expected nearer the middle. Pins under one clock
# tap load the same nets as their neighbours' read registers, so only the farthest of them moves
# in a round. Each round reroutes the changed nets and extracts again.
proc trim_read_clocks {low high chains extract {rounds 8}} {
    set aim [expr {($low + $high) / 2}]
    set low [expr {$low + 0.005}]
    set high [expr {$high - 0.005}]
    set block [ord::get_db_block]
    set memories {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend memories $inst }
    }
    set tried {}
    for {set round 1} {$round <= $rounds} {incr round} {
        uplevel #0 $extract
        set places [cell_places]
        set changed 0
        set farthest {}
        foreach memory $memories {
            set lead [read_clock_lead $memory]
            if {$lead >= $low && $lead <= $high} continue
            set source [[$memory findITerm A_CLK] getNet]
            set cells [lsort -dictionary [lmap inst [read_clock_cells $memory] { $inst getName }]]
            if {[llength $cells]} { set source [[[$block findInst [lindex $cells 0]] findITerm A] getNet] }
            set tap [expr {[regexp {clock_tap_[0-9]+} [$source getName] tap] ? $tap : [$source getName]}]
            if {![dict exists $farthest $tap] || abs($lead - $aim) > abs([lindex [dict get $farthest $tap] 1] - $aim)} {
                dict set farthest $tap [list $memory $lead]
            }
        }
        if {![dict size $farthest]} break
        # the last round only goes back to a choice that measured nearer the aim
        set last [expr {$round == $rounds}]
        global_route -start_incremental
        dict for {tap item} $farthest {
            lassign $item memory lead
            set name [$memory getName]

            # the present choice: the net that feeds the chain, and its cells
            set cells [lsort -dictionary [lmap inst [read_clock_cells $memory] { $inst getName }]]
            set masters [lmap cell $cells { [[$block findInst $cell] getMaster] getName }]
            set source [expr {[llength $cells] ? [[[$block findInst [lindex $cells 0]] findITerm A] getNet] \
                : [[$memory findITerm A_CLK] getNet]}]
            set mean [mean_arrival [read_register_clocks $memory]]
            set driver [net_driver $source]
            set nets [list [list $source [pin_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]]]
            lappend nets {*}[tree_above $source]
            set nominal [dict get $chains $masters]
            set error [expr {$lead - ([mean_arrival [read_register_clocks $memory]] - [lindex $nets 0 1] - $nominal)}]
            dict set tried $name [list [$source getName] $masters] $lead

            # a net that feeds another memory's read clock is left to it
            set others {}
            foreach other $memories {
                if {$other eq $memory} continue
                set feed [[$other findITerm A_CLK] getNet]
                set chain [lsort -dictionary [lmap inst [read_clock_cells $other] { $inst getName }]]
                if {[llength $chain]} { set feed [[[$block findInst [lindex $chain 0]] findITerm A] getNet] }
                dict set others [$feed getName] 1
            }
            set best ""
            if {$last} { set nets {} }
            foreach candidate $nets {
                lassign $candidate net arrival
                if {[load_count $net] >= 8 && $net ne $source} continue
                if {[dict exists $others [$net getName]] && $net ne $source} continue
                foreach {option delay} $chains {
                    if {[dict exists $tried $name [list [$net getName] $option]]} continue
                    set expected [expr {$mean - $arrival - $delay + $error}]
                    if {$best eq "" || abs($expected - $aim) < abs([lindex $best 0] - $aim)} {
                        set best [list $expected $net $option]
                    }
                }
            }
            if {$best eq "" || abs([lindex $best 0] - $aim) >= abs($lead - $aim)} {
                # A move that measured worse than an earlier choice goes back to the nearest of them,
                # since the trim would otherwise leave a lead that was in the window outside it.
                set back ""
                dict for {choice value} [dict get $tried $name] {
                    if {abs($value - $aim) < abs($lead - $aim) && ($back eq "" || abs($value - $aim) < abs([lindex $back 0] - $aim))} {
                        set back [list $value {*}$choice]
                    }
                }
                if {$back eq ""} {
                    puts [format "trim: %s/A_CLK leads by %.3f ns, no choice is expected nearer %.3f ns" $name $lead $aim]
                    continue
                }
                lassign $back expected net_name option
                set best [list $expected [$block findNet $net_name] $option]
            }
            lassign $best expected net option
            foreach inst [read_clock_cells $memory] {
                $inst setDoNotTouch 0
                foreach iterm [$inst getITerms] {
                    if {[$iterm isOutputSignal]} { [$iterm getNet] setDoNotTouch 0 }
                }
            }
            read_clock_chain $memory $net $option
            foreach inst [read_clock_cells $memory] {
                $inst setDoNotTouch 1
                foreach iterm [$inst getITerms] {
                    if {[$iterm isOutputSignal]} { [$iterm getNet] setDoNotTouch 1 }
                }
            }
            puts [format "trim: %s/A_CLK leads by %.3f ns from %s through {%s}, moves to %s through {%s}, %.3f ns expected" \
                $name $lead [$source getName] $masters [$net getName] $option $expected]
            incr changed
        }
        if {!$changed} {
            global_route -end_incremental
            break
        }
        detailed_placement
        reroute $places {}
    }
    uplevel #0 $extract
    foreach memory $memories {
        puts [format "%s/A_CLK leads its read registers by %.3f ns on extracted wires" [$memory getName] \
            [read_clock_lead $memory]]
    }
}
