source flow/settings.tcl
source flow/open.tcl
if {[info exists ::env(CLOCK_THREADS)]} { set_thread_count $::env(CLOCK_THREADS) }
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_rc_values

# A routed database is extracted. One before routing takes the estimate from its global routes or
# from placement, with the clock on the layers that the tree is routed on.
set parasitics extraction
if {[info exists ::env(CLOCK_PARASITICS)] && $::env(CLOCK_PARASITICS) ne ""} { set parasitics $::env(CLOCK_PARASITICS) }
switch $parasitics {
    extraction {
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
    }
    global_routing - placement {
        set_routing_layers -signal $signal_layers -clock Metal3-Metal4
        estimate_parasitics -$parasitics
    }
    default {
        error "CLOCK_PARASITICS is extraction, global_routing or placement, not $parasitics"
    }
}

set table [open $::env(CLOCK_TABLE) w]
puts $table "clock\tkind\tpin\tarrival_ns\tmemory\tslack_ns"

proc port_slack {memory prefix} {
    set worst ""
    foreach pin [get_pins -of_objects $memory -filter "direction == input && name =~ ${prefix}_*"] {
        if {[string match *BIST* [get_name $pin]] || [string match *_CLK [get_name $pin]]} continue
        set value [get_property $pin slack_max]
        if {![string is double -strict $value] || abs($value) > 1e6} continue
        if {$worst eq "" || $value < $worst} { set worst $value }
    }
    if {$worst eq ""} { return "" }
    format %.4f $worst
}

proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || $value > 1e6} { error "no clock arrival at [get_full_name $pin]" }
    return $value
}

# register clock pins of each clock
set register_clock {}
foreach clock {clk_adc pclk} {
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[string match RM_IHPSG13* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        puts $table [format "%s\tregister\t%s\t%.4f\t\t" $clock [get_full_name $pin] [arrival $pin]]
        dict set register_clock [get_full_name $pin] $clock
    }
}

# memories: clock pins and the registers that take their read data
foreach memory [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*"] {
    set name [get_full_name $memory]
    foreach clock_pin [get_pins -of_objects $memory -filter "name =~ *_CLK && direction == input"] {
        if {[string match *BIST* [get_name $clock_pin]]} continue
        set port [string index [get_name $clock_pin] 0]
        puts $table [format "clk_adc\tmemory_clock\t%s\t%.4f\t%s\t%s" [get_full_name $clock_pin] [arrival $clock_pin] \
            $name [port_slack $memory $port]]
    }

    # the registers that drive port B of a two-port memory through logic, the update loop's own
    if {[llength [get_pins -quiet -of_objects $memory -filter "name == B_CLK"]]} {
        set update {}
        foreach input [get_pins -of_objects $memory -filter "direction == input && name =~ B_*"] {
            if {[string match *BIST* [get_name $input]] || [get_name $input] eq "B_CLK"} continue
            foreach start [get_fanin -to $input -startpoints_only -flat] {
                set start_name [get_full_name $start]
                if {[dict exists $register_clock $start_name]} { dict set update $start_name 1 }
            }
        }
        foreach start_name [dict keys $update] {
            puts $table [format "%s\tupdate_register\t%s\t%.4f\t%s\t" [dict get $register_clock $start_name] \
                $start_name [arrival [get_pins $start_name]] $name]
        }
    }
    foreach data [get_pins -of_objects $memory -filter "name =~ *_DOUT* && direction == output"] {
        set loads [get_pins -of_objects [get_nets -of_objects $data] -filter "direction == input"]
        while {[llength $loads]} {
            set load [lindex $loads 0]
            set loads [lrange $loads 1 end]
            set cell [get_cells -of_objects $load]
            set master [get_property $cell ref_name]
            if {[string match sg13g2_buf* $master] || [string match sg13g2_dlygate* $master]} {
                foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                    lappend loads {*}[get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
                }
                continue
            }
            if {![string match sg13g2_sdf* $master] || [get_name $load] ne "D"} continue
            set clock_pin [get_pins -of_objects $cell -filter "name == CLK"]
            puts $table [format "clk_adc\tread_register\t%s\t%.4f\t%s\t%.4f" [get_full_name $clock_pin] \
                [arrival $clock_pin] $name [get_property $load slack_max]]
        }
    }
}
close $table
