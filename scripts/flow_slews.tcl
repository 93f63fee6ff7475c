# Each net's slowest transition as the flow itself times a layout: the placement estimate, where the
# database keeps its global routes the global-route estimate, and the flow's extraction as the route
# ECO runs it, all on the same database in functional mode with the clock tree propagated.
# One row for each signal net (SLEW_TABLE), ending with a row of the counts.
source flow/settings.tcl

foreach name {SLEW_DB SLEW_TABLE SLEW_THREADS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "Error: $name is not set"
        exit 1
    }
}
set threads $::env(SLEW_THREADS)
source flow/corners.tcl
set_thread_count $threads

proc ns {value} { format %.6f $value }

# slowest transition over a net's pins and ports, and the pin where it is
proc slowest {objects} {
    set slew -1
    set at -
    foreach object $objects {
        set value [get_property $object slew_max]
        if {$value ne "" && $value > $slew} {
            set slew $value
            set at [get_full_name $object]
        }
    }
    if {$slew < 0} { return [list - -] }
    return [list [ns $slew] $at]
}

if {[catch {
    read_db $::env(SLEW_DB)
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc
    set_propagated_clock [all_clocks]
    source $platform/setRC.tcl
    read_rc_values

    # nets, their drivers and loads
    set block [ord::get_db_block]
    set nets {}
    set supplies 0
    set routed 0
    foreach net [get_nets *] {
        set name [get_full_name $net]
        set db_net [$block findNet $name]
        if {$db_net ne "NULL" && [$db_net getSigType] in {POWER GROUND}} {
            incr supplies
            continue
        }
        if {$db_net ne "NULL" && [llength [$db_net getGuides]]} { incr routed }
        set objects [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]]
        set clock 0
        set constant 0
        set cell -
        set loads 0
        foreach object $objects {
            set direction [get_property $object direction]
            if {[string match *Port $object]} {
                if {$direction eq "input"} { set cell port } else { incr loads }
                continue
            }
            if {[llength [get_property $object clocks]]} { set clock 1 }
            if {[sta::pin_sim_logic_value $object] in {0 1}} { set constant 1 }
            if {$direction eq "output"} {
                set cell [get_property [$object instance] ref_name]
            } elseif {$direction eq "input"} {
                incr loads
            }
        }
        lappend nets [list $name $objects $clock $constant $cell $loads]
    }

    estimate_parasitics -placement
    set placed {}
    foreach item $nets { lappend placed [lindex [slowest [lindex $item 1]] 0] }

    # The global-route estimate needs the routes or guides of global routing, which a database keeps
    # only where the stage that wrote it left them. Without them the column holds "-".
    set global {}
    if {$routed} {
        estimate_parasitics -global_routing
        foreach item $nets { lappend global [lindex [slowest [lindex $item 1]] 0] }
    } else {
        foreach item $nets { lappend global - }
    }

    # The flow's extraction, as the route ECO and the finish stage time the routed layout. It comes
    # last because estimates after an extraction follow its rules file, not the wire values that the
    # stages estimate with.
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
    set extracted {}
    foreach item $nets { lappend extracted [slowest [lindex $item 1]] }

    set table [open $::env(SLEW_TABLE) w]
    puts $table [join [list session $::env(SLEW_DB) $routed] \t]
    foreach item $nets slew $extracted place $placed groute $global {
        lassign $item name objects clock constant cell loads
        lassign $slew value at
        puts $table [join [list net $name $clock $constant $value $at $cell $loads $place $groute] \t]
    }
    puts $table [join [list end [llength $nets] $supplies $routed] \t]
    close $table
    puts "flow slews: [llength $nets] nets, $supplies supply nets, $routed nets with global routes"
} message]} {
    puts "Error: $message\n$::errorInfo"
    exit 1
}
