# Transitions and wire exposure of a signed-off layout: one session of the open timer on sign-off's
# own database and SPEF at one corner, functional mode, with the clock tree propagated.
#
# It writes a table (TRANSITION_TABLE) with a row for each net: its name, whether it is part of a
# clock network, the slowest transition at any of its pins and that pin, its driver and the driver's
# cell, its load count, the worst setup slack at any of its pins, and whether it holds a constant in
# functional mode (from a tie cell or the mode's case analysis, as the timer propagates them). A wire length table
# (TRANSITION_LENGTHS) comes from the layout's detailed routes. scripts/transition_summary.py reads
# both, with the SPEF, and refuses a table that ends early or holds a line that it cannot read.
source flow/settings.tcl

foreach name {TRANSITION_DB TRANSITION_SPEF TRANSITION_LIBS TRANSITION_TABLE TRANSITION_LENGTHS
        TRANSITION_THREADS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "Error: $name is not set"
        exit 1
    }
}
foreach lef $lef_files { read_lef $lef }
foreach lib $::env(TRANSITION_LIBS) { read_liberty $lib }
set_thread_count $::env(TRANSITION_THREADS)

set table [open $::env(TRANSITION_TABLE) w]

proc row {args} { puts $::table [join $args \t] }
proc ns {value} { format %.6f $value }

suppress_msg 1010

if {[catch {
    read_db $::env(TRANSITION_DB)
    # The SPEF is read before the constraints, whose port budgets ask for clock arrivals, and again
    # after them, since the SDC's loads leave the reduced models out of date.
    read_spef $::env(TRANSITION_SPEF)
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc
    set_propagated_clock [all_clocks]
    set_operating_conditions -analysis_type on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    read_spef $::env(TRANSITION_SPEF)

    # Drivers without parasitics: each one that has loads gets a row, which the summary refuses;
    # those without loads (spare cells, unused memory outputs) are counted.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        error "cannot read the annotation report"
    }
    set dangling 0
    set loaded {}
    foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        set pins [get_pins -quiet $name]
        if {[llength $pins]} {
            set net [get_nets -quiet -of_objects $pins]
        } elseif {[llength [get_ports -quiet $name]]} {
            set net [get_nets -quiet $name]
        } else {
            error "cannot find the unannotated driver $name"
        }
        set loads 0
        if {[llength $net] && $net ne "NULL"} {
            set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
        }
        if {$loads} { lappend loaded [list $name $loads] } else { incr dangling }
    }
    row session func $::env(TRANSITION_SPEF) $::env(TRANSITION_DB)
    row annotation $unannotated $partial $dangling
    foreach item $loaded { row unannotated {*}$item }
    foreach clock [all_clocks] {
        row clock [get_full_name $clock] [format %.6f [get_property $clock period]]
    }
    row worst max [ns [expr {[sta::worst_slack_cmd max] * 1e9}]]

    # Supply nets are left out; they are counted, so that the summary can tell them from a cut table.
    set block [ord::get_db_block]
    set nets 0
    set supplies 0
    foreach net [get_nets *] {
        set name [get_full_name $net]
        set db_net [$block findNet $name]
        if {$db_net ne "NULL" && [$db_net getSigType] in {POWER GROUND}} {
            incr supplies
            continue
        }
        set slew -1
        set at -
        set slack ""
        set clock 0
        set driver -
        set cell -
        set loads 0
        set constant 0
        foreach object [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]] {
            set value [get_property $object slew_max]
            if {$value ne "" && $value > $slew} {
                set slew $value
                set at [get_full_name $object]
            }
            set value [get_property $object slack_max]
            if {$value ne "" && $value < 1e20 && ($slack eq "" || $value < $slack)} { set slack $value }
            set direction [get_property $object direction]
            if {[string match *Port $object]} {
                # a port: an input drives the net from outside, an output is a load
                if {$direction eq "input"} {
                    set driver [get_full_name $object]
                    set cell port
                } else {
                    incr loads
                }
                continue
            }
            if {[llength [get_property $object clocks]]} { set clock 1 }
            if {[sta::pin_sim_logic_value $object] in {0 1}} { set constant 1 }
            if {$direction eq "output"} {
                set driver [get_full_name $object]
                set cell [get_property [$object instance] ref_name]
            } elseif {$direction eq "input"} {
                incr loads
            }
        }
        if {$slew < 0} { set slew - } else { set slew [ns $slew] }
        if {$slack eq ""} { set slack - } else { set slack [ns $slack] }
        row net $name $clock $slew $at $driver $cell $loads $slack $constant
        incr nets
    }
    row end $nets $supplies
    close $table

    report_wire_length -net * -detailed_route -file $::env(TRANSITION_LENGTHS)
} message]} {
    puts "Error: $message\n$::errorInfo"
    exit 1
}
