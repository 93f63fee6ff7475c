source flow/settings.tcl
source flow/open.tcl
if {[info exists ::env(TRIAL_THREADS)]} { set_thread_count $::env(TRIAL_THREADS) }

set table [open $::env(TRIAL_TABLE) w]

proc row {args} {
    puts $::table [join $args \t]
}

proc ns {seconds} {
    format %.6f [expr {$seconds * 1e9}]
}

proc name {object} {
    if {$object in {NULL {}}} { return - }
    get_full_name $object
}

proc cell_of {pin} {
    if {[$pin is_top_level_port]} { return port }
    get_property [$pin instance] ref_name
}

# Depth counts the cells whose outputs lie on the data path after the launching register or port,
# with the buffers and inverters among them, as in the survey's table.
proc depth {end} {
    set cells 0
    set buffers 0
    set points [get_property $end points]
    set first [get_property [lindex $points 0] pin]
    set launch [expr {[$first is_top_level_port] ? "" : [$first instance]}]
    foreach point [lrange $points 1 end] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
        if {[$pin instance] eq $launch} continue
        incr cells
        set cell [[$pin instance] liberty_cell]
        if {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} { incr buffers }
    }
    list $cells $buffers
}

proc kind {end} {
    if {[$end is_path_delay]} { return path_delay }
    if {[$end is_output_delay]} { return output }
    if {[$end is_gated_clock]} { return gating }
    return check
}

suppress_msg 1010

if {[catch {
    read_db $::env(TRIAL_DB)

    # Before the tree the clocks are ideal. After it they propagate, and the port budgets follow
    # the built tree's mean arrival.
    set clocks $::env(TRIAL_CLOCKS)
    if {$clocks ni {ideal propagated}} { error "TRIAL_CLOCKS is ideal or propagated, not $clocks" }
    if {$clocks eq "propagated"} { set ::clock_tree_built 1 }
    read_sdc constraints/func.sdc
    if {$clocks eq "propagated"} { set_propagated_clock [all_clocks] }
    set_operating_conditions -analysis_type on_chip_variation
    set sta_recovery_removal_checks_enabled 1
    set sta_gated_clock_checks_enabled 1

    source $platform/setRC.tcl
    set_routing_layers -signal $signal_layers -clock Metal3-Metal4
    set parasitics $::env(TRIAL_PARASITICS)
    if {$parasitics ni {placement global_routing}} {
        error "TRIAL_PARASITICS is placement or global_routing, not $parasitics"
    }
    estimate_parasitics -$parasitics

    foreach clock [all_clocks] {
        row clock [get_full_name $clock] [format %.6f [get_property $clock period]]
    }
    foreach side {max min} {
        row worst $side [ns [sta::worst_slack_cmd $side]]
        row tns $side [ns [sta::total_negative_slack_cmd $side]]
    }

    # every endpoint with its worst path
    foreach side {max min} {
        set ends [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1]
        foreach end $ends {
            set start [get_property $end startpoint]
            set pin [$end pin]
            lassign [depth $end] cells buffers
            row end $side [$end check_role] [kind $end] [ns [$end slack]] [name $pin] [cell_of $pin] \
                [name $start] [cell_of $start] [name [get_property $end startpoint_clock]] \
                [name [$end target_clk]] $cells $buffers
        }
        row ends $side [llength $ends]
    }

    if {[info exists ::env(TRIAL_REPORT)]} {
        report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
            -format full_clock_expanded -fields {fanout cap slew} -digits 4 > $::env(TRIAL_REPORT)
    }
    row end_of_table
} message]} {
    puts "Error: $message"
    close $table
    exit 1
}
close $table
