set table [open $::env(STA_TABLE) w]

proc row {args} {
    puts $::table [join $args \t]
}

proc ns {seconds} {
    format %.6f [expr {$seconds * 1e9}]
}

proc worst_end {side args} {
    set worst ""
    foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
        if {$worst eq "" || [$end slack] < [$worst slack]} { set worst $end }
    }
    return $worst
}

# The clock domains are asynchronous and share no period. Their crossings are bounded by path
# delays in the SDC, so the timer's notice of that is expected.
suppress_msg 1010

if {[catch {
    foreach lib $::env(STA_LIBS) { read_liberty $lib }
    read_verilog $::env(STA_NETLIST)
    link_design $::env(STA_TOP)
    read_spef $::env(STA_SPEF)

    # A hand-off SDC is read where sign-off's procedure file, which the project's SDC sources,
    # cannot be reached.
    if {[info exists ::env(STA_HIDDEN)]} {
        set hidden $::env(STA_HIDDEN)
        if {[file exists $hidden] || [file readable $hidden]} { error "$hidden can be read in this session" }
        puts "$hidden cannot be read in this session"
        row hidden $hidden
    }

    set ::clock_tree_built 1
    read_sdc $::env(STA_SDC)
    set_propagated_clock [all_clocks]
    # The project's SDC asks for clock arrivals while it is read, and the timer then keeps the nets'
    # reduced models from before its loads. Reading the parasitics again brings them up to date.
    read_spef $::env(STA_SPEF)

    # the constraints as the timer holds them
    if {[info exists ::env(STA_SDC_READ)]} {
        write_sdc -no_timestamp -digits 6 $::env(STA_SDC_READ)
    }

    # annotation, where a driver without loads has no wire to annotate
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $text -> count]
        || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        error "cannot read the annotation report"
    }
    set dangling 0
    foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        set pins [get_pins -quiet $name]
        if {![llength $pins]} { set pins [get_ports -quiet $name] }
        if {![llength $pins]} { error "cannot find the unannotated driver $name" }
        set net [get_nets -quiet -of_objects $pins]
        set loads 0
        if {[llength $net] && $net ne "NULL"} {
            set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
        }
        if {$loads} { row unannotated $name $loads } else { incr dangling }
    }
    row dangling $dangling
    row partial $partial

    # worst slack
    foreach side {max min} {
        row worst $side [ns [sta::worst_slack_cmd $side]]
        row tns $side [ns [sta::total_negative_slack_cmd $side]]
    }

    # Each port with its worst path and the terms that a block model must give back: the arrival
    # at the port, the capture edge less uncertainty (inputs) and the required time.
    set buses {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        if {$direction ni {input output}} continue
        if {![sta::is_clock_src [sta::get_port_pin $port]]} {
            dict lappend buses [regsub {\[\d+\]$} $name {}] $port
        }
        foreach side {max min} {
            if {$direction eq "input"} {
                set end [worst_end $side -from $port]
            } else {
                set end [worst_end $side -to $port]
            }
            if {$end eq ""} {
                row port $name $direction $side none
                continue
            }
            set kind [expr {[$end is_path_delay] ? "path_delay" : [$end is_output_delay] ? "output" : "check"}]
            set capture [$end target_clk]
            set capture [expr {$capture eq "NULL" ? "-" : [get_full_name $capture]}]
            set launch [get_property $end startpoint_clock]
            set launch [expr {$launch eq "" ? "-" : [get_full_name $launch]}]
            set start [lindex [get_property $end points] 0]
            set required [$end data_required_time]
            set clock_delay [$end target_clk_delay]
            set margin [$end margin]
            if {$side eq "max"} {
                set window [expr {$required - $clock_delay + $margin}]
            } else {
                set window [expr {$required - $clock_delay - $margin}]
            }
            set load [expr {$direction eq "output" ? [sta::port_ext_pin_cap $port max] * 1e12 : 0}]
            row port $name $direction $side $kind $capture $launch [ns [$end slack]] \
                [format %.6f [get_property $start arrival]] [ns $window] [ns $required] \
                [format %.6f [get_property $port slew_max]] [format %.6f $load]
        }
    }
    foreach clock [all_clocks] {
        set source [lindex [get_ports -quiet [get_full_name [lindex [$clock sources] 0]]] 0]
        row clock [get_full_name $clock] [format %.6f [get_property $clock period]] \
            [format %.6f [get_property $source slew_max]]
    }

    # the worst path of each interface, by its bus
    if {[info exists ::env(STA_REPORTS)]} {
        set prefix $::env(STA_REPORTS)
        foreach {side word} {max setup min hold} {
            set file $prefix.interfaces.$word.rpt
            close [open $file w]
            dict for {bus ports} $buses {
                set from [expr {[get_property [lindex $ports 0] direction] eq "input" ? "-from" : "-to"}]
                set report [open $file a]
                puts $report "Interface $bus, [llength $ports] ports\n"
                close $report
                if {[worst_end $side $from $ports] eq ""} {
                    set report [open $file a]
                    puts $report "No constrained path.\n"
                    close $report
                    continue
                }
                report_checks -path_delay $side $from $ports -group_path_count 1 -endpoint_path_count 1 \
                    -format full_clock_expanded -digits 4 >> $file
            }
        }
    }
    row end
} message]} {
    puts "Error: $message"
    close $table
    exit 1
}
close $table
