# The scan-enable tree of a layout in shift mode (test_mode high, scan_en free), slow corner: every
# buffer and inverter in the cone of scan_en with its level from the port, every net of the cone with
# its slowest transition, and every pin that the cone reaches with its level, arrival from the port
# and setup time. Parasitics come from SCAN_ENABLE_SPEF when it is set, else from the flow's own
# extraction of the routed database. scripts/check_scan_enable.py reads the table.
source flow/settings.tcl

foreach name {SCAN_ENABLE_DB SCAN_ENABLE_TABLE SCAN_ENABLE_THREADS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "Error: $name is not set"
        exit 1
    }
}
set spef [expr {[info exists ::env(SCAN_ENABLE_SPEF)] ? $::env(SCAN_ENABLE_SPEF) : ""}]
foreach lef $lef_files { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
set_thread_count $::env(SCAN_ENABLE_THREADS)

set table [open $::env(SCAN_ENABLE_TABLE) w]
proc row {args} { puts $::table [join $args \t] }
proc ns {value} { format %.4f [expr {$value * 1e9}] }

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

proc net_slew {name} {
    set slew 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets $name]] {
        set value [get_property $pin slew_max]
        if {$value ne "" && $value > $slew} { set slew $value }
    }
    foreach port [get_ports -quiet -of_objects [get_nets $name]] {
        set value [get_property $port slew_max]
        if {$value ne "" && $value > $slew} { set slew $value }
    }
    return $slew
}

proc arrival {pin} {
    set latest ""
    foreach property {arrival_max_rise arrival_max_fall} {
        set value [get_property $pin $property]
        if {$value eq "" || abs($value) > 1e6} continue
        if {$latest eq "" || $value > $latest} { set latest $value }
    }
    return $latest
}

if {[catch {
    read_db $::env(SCAN_ENABLE_DB)
    set block [ord::get_db_block]
    set ::clock_tree_built 1
    read_sdc constraints/shift.sdc
    foreach sdc $revision_sdc { read_sdc $sdc }
    set_propagated_clock [all_clocks]
    unset_case_analysis [get_ports scan_en]
    # Arrivals count from the port; the checker adds the tester's budget.
    set_input_delay 0.0 -clock clk_adc [get_ports scan_en]
    if {$spef ne ""} {
        read_spef $spef
        set source $spef
    } else {
        source $platform/setRC.tcl
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
        set source "the flow's extraction"
    }
    row session shift $source $::env(SCAN_ENABLE_DB)

    # the cone, one level of cells at a time from the port
    set port_net [[$block findBTerm scan_en] getNet]
    set front [list [list $port_net 0 0]]
    set cells 0
    set pins 0
    set nets 0
    while {[llength $front]} {
        set next {}
        foreach item $front {
            lassign $item net level inverted
            set loads 0
            foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
            row net [$net getName] $level [format %.4f [net_slew [$net getName]]] $loads [llength [$net getBTerms]]
            incr nets
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set output [output_iterm $inst]
                if {[is_repeater $master] && $output ne "NULL" && [$output getNet] ne "NULL"} {
                    set polarity [expr {$inverted ^ [string match sg13g2_inv* $master]}]
                    row cell [$inst getName] $master [expr {$level + 1}] [[$output getNet] getName] \
                        [$inst isDoNotTouch]
                    incr cells
                    lappend next [list [$output getNet] [expr {$level + 1}] $polarity]
                    continue
                }
                set name "[$inst getName]/[[$iterm getMTerm] getName]"
                set pin [get_pins $name]
                set latest [arrival $pin]
                set setup -
                set period -
                foreach end [find_timing_paths -to $pin -path_delay max -group_path_count 1] {
                    if {[$end is_check]} {
                        set setup [ns [$end margin]]
                        set period [format %.4f [expr {[get_property [$end target_clk] period]}]]
                    }
                }
                row pin $name $master $level $inverted \
                    [format %.4f [get_property $pin slew_max]] \
                    [expr {$latest eq "" ? "-" : [format %.4f $latest]}] $setup $period
                incr pins
            }
        }
        set front $next
    }
    row end $cells $pins $nets
    close $table
    puts "scan enable: $cells buffers and inverters, $pins pins, $nets nets"
} message]} {
    puts "Error: $message\n$::errorInfo"
    exit 1
}
