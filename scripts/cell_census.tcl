# Every instance of one layout database with the facts that scripts/cell_census.py classifies it
# by: its master, LEF class and area, and for each buffer, inverter and delay cell the kinds of pin
# that its output reaches through other such cells, and those pins by name where there are at most
# four. The table (CENSUS_TABLE) ends with a row that
# counts the instances and sums their area.
foreach name {CENSUS_DB CENSUS_TABLE CENSUS_THREADS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "Error: $name is not set"
        exit 1
    }
}
set_thread_count $::env(CENSUS_THREADS)

set table [open $::env(CENSUS_TABLE) w]
proc row {args} { puts $::table [join $args \t] }

proc is_repeater {master} {
    regexp {^sg13g2_(buf|inv|dlygate)} $master
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

# the kind of a load pin that is not a repeater's input
proc pin_kind {iterm} {
    set master [[$iterm getInst] getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
        switch -regexp -- $pin {
            {^[AB]_CLK$} { return sram_clock }
            {^[AB]_ADDR} { return sram_address }
            {^[AB]_DIN} { return sram_data }
            {^[AB]_BM} { return sram_mask }
            {^[AB]_(MEN|WEN|REN)$} { return sram_enable }
            default { return sram_other }
        }
    }
    if {[$master getType] eq "CORE_ANTENNACELL"} { return antenna }
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { return clock }
    set sequential 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} { set sequential 1 }
    }
    if {!$sequential} { return logic }
    switch -- $pin {
        D { return flop_data }
        SCD { return scan_data }
        SCE { return scan_enable }
        GATE { return gate_enable }
        RESET_B - SET_B { return reset }
        default { return sequential_other }
    }
}

# Pins reached from a net, as instance/pin, through buffers, inverters and delay cells, up to five
proc net_pins {net} {
    global pin_memo
    set key [$net getId]
    if {[info exists pin_memo($key)]} { return $pin_memo($key) }
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [llength $pins] > 4} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} continue
        if {[is_repeater [[$inst getMaster] getName]] && [output_net $inst] ne "NULL"} {
            lappend pins {*}[net_pins [output_net $inst]]
            continue
        }
        lappend pins [$inst getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend pins [$bterm getName] }
    }
    set pin_memo($key) [lrange $pins 0 4]
    return $pin_memo($key)
}

# Kinds reached from a net, with the number of pins of each, through buffers, inverters and delay
# cells. Antenna diodes are listed but do not make a net a load of anything.
proc net_ends {net} {
    global net_memo
    set key [$net getId]
    if {[info exists net_memo($key)]} { return $net_memo($key) }
    set kinds {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater [[$inst getMaster] getName]]} {
            set next [output_net $inst]
            if {$next eq "NULL"} {
                dict incr kinds unconnected
                continue
            }
            dict for {kind count} [net_ends $next] { dict incr kinds $kind $count }
            continue
        }
        dict incr kinds [pin_kind $iterm]
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { dict incr kinds output }
    }
    set net_memo($key) $kinds
    return $kinds
}

if {[catch {
    read_db $::env(CENSUS_DB)
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    row session $::env(CENSUS_DB)

    set count 0
    set total 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set ends -
        set pins -
        set port 0
        if {[is_repeater $name]} {
            set output [output_net $inst]
            set kinds {}
            if {$output ne "NULL"} { set kinds [net_ends $output] }
            set ends [join [lmap kind [lsort [dict keys $kinds]] { format %s:%d $kind [dict get $kinds $kind] }] ,]
            if {$ends eq ""} { set ends none }
            if {$output ne "NULL"} {
                set reached [net_pins $output]
                if {[llength $reached] && [llength $reached] <= 4} { set pins [join $reached ,] }
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] eq "NULL" || [$iterm getSigType] ni {SIGNAL CLOCK}} continue
                foreach bterm [[$iterm getNet] getBTerms] {
                    if {([$iterm isInputSignal] && [$bterm getIoType] eq "INPUT")
                            || ([$iterm isOutputSignal] && [$bterm getIoType] eq "OUTPUT")} { set port 1 }
                }
            }
        }
        row cell [$inst getName] $name [string tolower [$master getType]] [format %.4f $area] $ends $port $pins
        incr count
        set total [expr {$total + $area}]
    }

    row end $count [format %.4f $total]
    close $table
    puts "census: $count instances, [format %.1f $total] um2 in $::env(CENSUS_DB)"
} message]} {
    puts "Error: $message\n$::errorInfo"
    exit 1
}
