source flow/settings.tcl
set threads 6
source flow/open.tcl
read_db $build/spares/$top.odb
set ::test_ports_free 1
read_sdc constraints/func.sdc
foreach sdc $revision_sdc { read_sdc $sdc }

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set adc_chains 7
set channel [open $build/synth/keep_nets.txt]
set kept_nets [split [string trim [read $channel]] "\n"]
close $channel
set scan_enable [$block findNet scan_en]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# position along a Hilbert curve over the core, so that cells close on the curve are close on the die
proc curve_index {x y} {
    global core
    set side 1024
    set px [expr {min($side - 1, max(0, int(double($x - [$core xMin]) / [$core dx] * $side)))}]
    set py [expr {min($side - 1, max(0, int(double($y - [$core yMin]) / [$core dy] * $side)))}]
    set index 0
    for {set s [expr {$side / 2}]} {$s > 0} {set s [expr {$s / 2}]} {
        set rx [expr {($px & $s) > 0}]
        set ry [expr {($py & $s) > 0}]
        incr index [expr {$s * $s * ((3 * $rx) ^ $ry)}]
        if {!$ry} {
            if {$rx} {
                set px [expr {$side - 1 - $px}]
                set py [expr {$side - 1 - $py}]
            }
            lassign [list $py $px] px py
        }
    }
    return $index
}

proc sorted_by_curve {items} {
    set keyed {}
    foreach item $items {
        lassign [centre [lindex $item 0]] x y
        lappend keyed [list [curve_index $x $y] $item]
    }
    return [lmap pair [lsort -integer -index 0 $keyed] { lindex $pair 1 }]
}

proc writable {net} {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend ::held_nets $net
    }
    return $net
}
set held_nets {}

# registers by clock
set domain {}
foreach clock {clk_adc pclk} {
    foreach cell [all_registers -clock $clock -edge_triggered] {
        set inst [$block findInst [get_full_name $cell]]
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
        if {[dict exists $domain [$inst getName]]} { error "[$inst getName] is clocked by both clocks" }
        dict set domain [$inst getName] $clock
    }
}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![dict exists $domain [$inst getName]]} {
        error "scan flop [$inst getName] has no clock"
    }
}

# A synchronizer's first stage is kept just ahead of its second stage, so that its output feeds only
# that flop and no chain ends on it.
set units {clk_adc {} pclk {}}
dict for {name clock} $domain {
    if {[string match *stage2_q* $name]} continue
    set unit [list [$block findInst $name]]
    if {[string match *stage1_q* $name]} {
        set second [string map {stage1_q stage2_q} $name]
        set partner [$block findInst $second]
        if {$partner eq "NULL"} { error "synchronizer stage $name has no second stage $second" }
        if {[dict get $domain $second] ne $clock} { error "synchronizer $name spans two clocks" }
        lappend unit $partner
    }
    dict lappend units $clock $unit
}
dict for {name clock} $domain {
    if {[string match *stage2_q* $name]} {
        set first [string map {stage2_q stage1_q} $name]
        if {![dict exists $domain $first]} { error "second stage $name has no first stage" }
    }
}

# seven balanced chains on clk_adc, cut from one walk along the curve, and one on pclk
set adc_units [sorted_by_curve [dict get $units clk_adc]]
set adc_flops 0
foreach unit $adc_units { incr adc_flops [llength $unit] }
set chains {}
set chain {}
set count 0
set done 0
foreach unit $adc_units {
    lappend chain $unit
    incr count [llength $unit]
    if {$count >= round(double($adc_flops) * ([llength $chains] + 1) / $adc_chains)} {
        lappend chains $chain
        set chain {}
    }
}
if {[llength $chain]} { lappend chains $chain }
if {[llength $chains] != $adc_chains} { error "cut [llength $chains] chains on clk_adc, not $adc_chains" }
lappend chains [sorted_by_curve [dict get $units pclk]]

proc port_centre {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_near {inst x y} {
    global core
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return [writable $net]
}

# stitch
file mkdir $build/stitch
set record [open $build/stitch/chains.tsv w]
puts $record "chain\tclock\tposition\tinstance"
set buffer [$db findMaster sg13g2_buf_2]
for {set k 0} {$k < [llength $chains]} {incr k} {
    set flops [concat {*}[lindex $chains $k]]
    set clock [dict get $domain [[lindex $flops 0] getName]]

    # start at the end nearer the test ports on the west edge
    lassign [centre [lindex $flops 0]] first_x
    lassign [centre [lindex $flops end]] last_x
    if {$last_x < $first_x} {
        set flops [concat {*}[lreverse [lindex $chains $k]]]
    }

    set in_port [$block findBTerm "scan_in\[$k\]"]
    set out_port [$block findBTerm "scan_out\[$k\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} { error "no scan ports for chain $k" }

    # input buffer at the port
    set head [odb::dbInst_create $block $buffer scan_in_${k}_buffer]
    [$head findITerm A] connect [writable [$in_port getNet]]
    set previous [odb::dbNet_create $block scan_in_${k}_buffered]
    [$head findITerm X] connect $previous
    place_near $head {*}[port_centre "scan_in\[$k\]"]

    set position 0
    foreach flop $flops {
        set scan_data [$flop findITerm SCD]
        if {[$scan_data getNet] ne "NULL"} { writable [$scan_data getNet] }
        $scan_data disconnect
        $scan_data connect $previous
        [$flop findITerm SCE] disconnect
        [$flop findITerm SCE] connect $scan_enable
        set previous [net_of [$flop findITerm Q] scan_${k}_${position}_q]
        puts $record "$k\t$clock\t$position\t[$flop getName]"
        incr position
    }
    if {[string match *stage1_q* [[lindex $flops end] getName]]} { error "chain $k ends on a first stage" }

    # the tie that held scan_out low goes, and an output buffer drives the port
    set out_net [writable [$out_port getNet]]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            $iterm disconnect
            set used 0
            foreach other [$driver getITerms] {
                if {[$other getNet] ne "NULL" && [$other isOutputSignal]} { set used 1 }
            }
            if {!$used} {
                # a held tie cell that fed only this driver goes with it
                set feed [$driver findITerm A]
                set feed [expr {$feed eq "NULL" ? "NULL" : [$feed getNet]}]
                set held [expr {$feed ne "NULL" && [$feed isDoNotTouch]}]
                if {$held} { $feed setDoNotTouch 0 }
                odb::dbInst_destroy $driver
                if {$held} {
                    set terms [$feed getITerms]
                    set tie [[lindex $terms 0] getInst]
                    if {[llength $terms] == 1 && ![llength [$feed getBTerms]]
                            && [[$tie getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} {
                        $tie setDoNotTouch 0
                        odb::dbInst_destroy $tie
                        odb::dbNet_destroy $feed
                    } else {
                        $feed setDoNotTouch 1
                    }
                }
            }
        }
    }
    set tail [odb::dbInst_create $block $buffer scan_out_${k}_buffer]
    [$tail findITerm A] connect $previous
    [$tail findITerm X] connect $out_net
    place_near $tail {*}[port_centre "scan_out\[$k\]"]
    puts "chain $k on $clock: $position flops"
}
close $record

# A buffer tree under a net, eight loads a driver, whose top buffer is the net's only load. The
# net keeps its driver and its name, so a kept net is still there by name for the B1 change.
proc buffer_tree {net prefix} {
    set block [ord::get_db_block]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    set level 0
    set total 0
    while {[llength $loads] > 1 || $level == 0} {
        set keyed {}
        foreach iterm $loads {
            lassign [centre [$iterm getInst]] x y
            lappend keyed [list [curve_index $x $y] $iterm $x $y]
        }
        set keyed [lsort -integer -index 0 $keyed]
        set cell [lindex {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} [expr {min($level, 2)}]]
        set drivers {}
        for {set i 0} {$i < [llength $keyed]} {incr i 8} {
            set group [lrange $keyed $i [expr {$i + 7}]]
            set name ${prefix}_${level}_[expr {$i / 8}]
            set driver [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${name}_buffer]
            set branch [odb::dbNet_create $block $name]
            [$driver findITerm X] connect $branch
            set sx 0
            set sy 0
            foreach entry $group {
                lassign $entry - iterm x y
                $iterm disconnect
                $iterm connect $branch
                incr sx $x
                incr sy $y
            }
            place_near $driver [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
            [$driver findITerm A] connect $net
            lappend drivers [$driver findITerm A]
            incr total
        }
        set loads $drivers
        incr level
    }
    puts "$prefix: [$net getName] drives $total buffers in $level levels"
}

# A revision with its own scan-enable tree builds it from the placement and holds it.
if {[llength $scan_enable_tree]} {
    source flow/scan_enable.tcl
    source $platform/setRC.tcl
    set scan_enable_cells [build_scan_enable_tree scan_en {*}$scan_enable_tree]
    set scan_enable_places [lmap inst $scan_enable_cells { centre $inst }]
} else {
    buffer_tree $scan_enable scan_en
}

# kept nets, which repair leaves alone, get their trees here
if {[runs_step keep_nets]} {
    foreach name $kept_nets {
        set net [$block findNet $name]
        if {$net eq "NULL" || [llength [$net getITerms]] <= 9} continue
        $net setDoNotTouch 0
        buffer_tree $net [string map {. _ [ _ ] _} $name]_fanout
        $net setDoNotTouch 1
    }
}

foreach net $held_nets { $net setDoNotTouch 1 }
global_connect

# port buffers, then legalize and repair, with the test ports free so that the shift paths count
source $platform/setRC.tcl
read_rc_values
set_routing_layers -signal $signal_layers
set_dont_use $dont_use
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design {*}[slew_margin_option]
global_connect
detailed_placement
check_placement
if {[llength $scan_enable_tree]} { report_moves $scan_enable_cells $scan_enable_places }

write_db $build/stitch/$top.odb
write_verilog $build/stitch/$top.v
