source flow/settings.tcl

# one corner a session: the flow's libraries unless the session names its own
set corner $::env(TRIAL_CORNER)
if {[info exists ::env(TRIAL_LIBS)] && $::env(TRIAL_LIBS) ne ""} {
    set libs $::env(TRIAL_LIBS)
} elseif {$corner eq "slow"} {
    set libs $slow_libs
} elseif {$corner eq "fast"} {
    set libs [list \
        $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
        $kit/sg13g2_sram/lib/${capture_master}_fast_1p32V_m55C.lib \
        $kit/sg13g2_sram/lib/${histogram_master}_fast_1p32V_m55C.lib]
} else {
    puts "Error: TRIAL_CORNER is slow or fast, not $corner"
    exit 1
}
foreach lef $lef_files { read_lef $lef }
foreach lib $libs { read_liberty $lib }
set_thread_count $::env(TRIAL_THREADS)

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

# Drivers without parasitics, less those with no load, which have no wire to annotate. Each
# unannotated driver with loads gets a row of its own.
proc annotation {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        error "cannot read the annotation report"
    }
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
}

suppress_msg 1010

if {[catch {
    read_db $::env(TRIAL_DB)

    set clocks $::env(TRIAL_CLOCKS)
    if {$clocks ni {ideal propagated}} { error "TRIAL_CLOCKS is ideal or propagated, not $clocks" }
    set mode $::env(TRIAL_MODE)
    if {$mode ni {func shift}} { error "TRIAL_MODE is func or shift, not $mode" }
    set parasitics $::env(TRIAL_PARASITICS)
    if {$parasitics ni {placement global_routing extraction spef}} {
        error "TRIAL_PARASITICS is placement, global_routing, extraction or spef, not $parasitics"
    }

    # A SPEF is read before the constraints as well, since the port budgets of the SDC ask for
    # clock arrivals while it is read.
    if {$parasitics eq "spef"} { read_spef $::env(TRIAL_SPEF) }

    # Before the tree the clocks are ideal. After it they propagate, and the port budgets follow
    # the built tree's mean arrival.
    if {$clocks eq "propagated"} { set ::clock_tree_built 1 }
    read_sdc constraints/$mode.sdc
    if {$clocks eq "propagated"} { set_propagated_clock [all_clocks] }
    set_operating_conditions -analysis_type on_chip_variation
    set sta_recovery_removal_checks_enabled 1
    set sta_gated_clock_checks_enabled 1

    # estimates, the flow's extraction or a SPEF
    source $platform/setRC.tcl
    set_routing_layers -signal $signal_layers -clock Metal3-Metal4
    switch $parasitics {
        placement - global_routing {
            estimate_parasitics -$parasitics
        }
        extraction {
            extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
            annotation
        }
        spef {
            # The SDC's loads leave the nets' reduced models out of date until the file is read again.
            read_spef $::env(TRIAL_SPEF)
            annotation
        }
    }

    row session $mode $corner $parasitics $clocks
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
        set side [expr {$corner eq "fast" ? "min" : "max"}]
        report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
            -format full_clock_expanded -fields {fanout cap slew} -digits 4 > $::env(TRIAL_REPORT)
    }
    row end_of_table
} message]} {
    puts "Error: $message"
    close $table
    exit 1
}
close $table
