set table [open $::env(SURVEY_TABLE) w]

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

# Depth counts the cells whose outputs lie on the data path, after the launching register or port.
# Buffers and inverters are counted apart as well, since a path made of them asks for a move rather
# than a pipeline stage.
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

# The two clocks share no period, and their crossings are bounded by path delays in the SDC.
suppress_msg 1010

if {[catch {
    foreach lef $::env(SURVEY_LEFS) { read_lef $lef }
    foreach lib $::env(SURVEY_LIBS) { read_liberty $lib }
    read_def $::env(SURVEY_DEF)
    read_spef $::env(SURVEY_SPEF)

    # constraints as sign-off applies them, with clocks through the built tree
    set ::clock_tree_built 1
    read_sdc $::env(SURVEY_SDC)
    set_propagated_clock [all_clocks]
    set_operating_conditions -analysis_type on_chip_variation
    set sta_recovery_removal_checks_enabled 1
    set sta_gated_clock_checks_enabled 1
    # The SDC asks for clock arrivals while it is read, and the timer then keeps the nets' reduced
    # models from before its loads. Reading the parasitics again brings them up to date.
    read_spef $::env(SURVEY_SPEF)

    # annotation
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        error "cannot read the annotation report"
    }
    # a driver without loads has no wire to annotate
    set dangling 0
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
        if {$loads} { row unannotated $name $loads } else { incr dangling }
    }
    row annotation $unannotated $partial $dangling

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

    # the worst paths in full
    set count $::env(SURVEY_PATHS)
    foreach {side word} {max setup min hold} {
        report_checks -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
            -format full_clock_expanded -fields {fanout cap slew} -digits 4 > $::env(SURVEY_REPORTS).$word.rpt
    }
    row end_of_table
} message]} {
    puts "Error: $message"
    close $table
    exit 1
}
close $table
