set corner $::env(SDC_CORNER)
set out $::env(SDC_OUT)

# The clock arrival at a reference register's clock pin on one side (min or max), counted from
# the clock's rising edge at its source.
proc reference_arrival {name clock side} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} { error "reference pin $name not found" }
    set vertex [lindex [$pin vertices] 0]
    set found {}
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \^(min|max) (\S+) \^ \(clock prop\)} [$path tag] -> path_side path_clock]
            && $path_side eq $side && $path_clock eq $clock} {
            lappend found [$path arrival]
        }
    }
    $paths finish
    if {![llength $found]} { error "no propagated $clock arrival at $name" }
    set arrival [tcl::mathfunc::$side {*}$found]
    expr {($arrival - [[sta::find_clock $clock] time rise]) * 1e9}
}

if {[catch {
    foreach lib $::env(SDC_LIBS) { read_liberty $lib }
    read_verilog $::env(SDC_NETLIST)
    link_design $::env(SDC_TOP)
    read_spef $::env(SDC_SPEF)

    # the project's constraints as sign-off reads them, after the tree, at the revision's own
    # clk_adc period where it has one, and then the revision's own rules
    if {[info exists ::env(SDC_CLK_ADC_PERIOD)] && $::env(SDC_CLK_ADC_PERIOD) ne ""} {
        set ::clk_adc_period $::env(SDC_CLK_ADC_PERIOD)
    }
    set ::clock_tree_built 1
    read_sdc $::env(SDC_CONSTRAINTS)
    foreach constraints $::env(SDC_REVISION) {
        read_sdc $constraints
    }
    set_propagated_clock [all_clocks]
    # The SDC asks for clock arrivals while it is read, before its loads are timed. Reading the
    # parasitics again brings the nets' reduced models up to date, as in the views' timing.
    read_spef $::env(SDC_SPEF)
    sta::worst_slack_cmd max

    write_sdc -no_timestamp -digits 6 $out.raw
    set file [open $out.raw]
    set lines [split [read $file] \n]
    close $file

    # Each port delay against a reference register becomes a delay against the clock at its
    # source: the register's arrival on the same side is added to an input delay and taken from
    # an output delay, which is how the timer applies a reference pin.
    set pattern {^(set_(input|output)_delay) (\S+) (-clock \[get_clocks \{[^\}]+\}\]) ((?:-rise |-fall )?)((?:-min |-max )?)(-add_delay )?-reference_pin \[get_pins \{(.+?)\}\] (\[get_ports \{[^\}]+\}\])$}
    set resolved {}
    set arrivals {}
    set count 0
    foreach line $lines {
        if {[string first -reference_pin $line] < 0} {
            lappend resolved $line
            continue
        }
        if {![regexp $pattern $line -> command kind value clock edge side add pin ports]} {
            error "cannot resolve: $line"
        }
        regexp {\{([^\}]+)\}} $clock -> clock_name
        set sides [expr {$side eq "" ? {min max} : [string range $side 1 end-1]}]
        foreach one $sides {
            set key [list $clock_name $pin $one]
            if {![dict exists $arrivals $key]} {
                dict set arrivals $key [reference_arrival $pin $clock_name $one]
            }
            set latency [dict get $arrivals $key]
            set delay [expr {$kind eq "input" ? $value + $latency : $value - $latency}]
            lappend resolved "$command [format %.6f $delay] $clock $edge-$one $add$ports"
            incr count
        }
    }
    if {!$count} { error "no port delay has a reference pin in $::env(SDC_CONSTRAINTS)" }

    set file [open $out w]
    puts $file "# $corner corner: each port delay counts from the clock edge at its source port and"
    puts $file "# includes the clock arrival at the reference register below, early for -min, late for -max"
    dict for {key latency} $arrivals {
        lassign $key clock_name pin one
        puts $file "#   $clock_name $one [format %.6f $latency] ns at $pin"
    }
    puts -nonewline $file [join $resolved \n]
    close $file
    file delete $out.raw

    set table [open $::env(SDC_TABLE) w]
    dict for {key latency} $arrivals {
        puts $table [join [list reference {*}$key [format %.6f $latency]] \t]
    }
    puts $table "resolved\t$count"
    close $table
} message]} {
    puts "Error: $message"
    exit 1
}
