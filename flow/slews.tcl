# The slowest data nets of a stage, for reading before the next one: each net's slowest transition
# at any of its pins on the current parasitics, its driver, loads and the span of its pins.
proc report_slowest_nets {path count target limit} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set rows {}
    set over_target 0
    set over_limit 0
    foreach net [get_nets *] {
        set db_net [$block findNet [get_full_name $net]]
        if {$db_net eq "NULL" || [$db_net getSigType] in {POWER GROUND}} continue
        set slew 0
        set driver port
        set loads 0
        set clock 0
        set xs {}
        set ys {}
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[llength [get_property $pin clocks]]} { set clock 1 }
            set value [get_property $pin slew_max]
            if {$value ne "" && $value > $slew} { set slew $value }
            if {[get_property $pin direction] eq "output"} {
                set driver [get_property [$pin instance] ref_name]
            } else {
                incr loads
            }
        }
        foreach iterm [$db_net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {$found} {
                lappend xs $x
                lappend ys $y
            }
        }
        set span 0.0
        if {[llength $xs]} {
            set xs [lsort -integer $xs]
            set ys [lsort -integer $ys]
            set span [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $unit}]
        }
        # clock nets are the tree stage's, and before it they are ideal
        if {$clock} continue
        if {$slew > $target} { incr over_target }
        if {$slew > $limit} { incr over_limit }
        lappend rows [list $slew [get_full_name $net] $driver $loads $span]
    }
    set report [open $path w]
    puts $report [format "nets over the repair target %.3f ns: %d, over the limit %.3f ns: %d" \
        $target $over_target $limit $over_limit]
    puts $report [format "%-9s %-40s %-20s %5s %9s" "slew ns" net driver loads "span um"]
    foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 [expr {$count - 1}]] {
        lassign $row slew name driver loads span
        puts $report [format "%-9.3f %-40s %-20s %5d %9.1f" $slew $name $driver $loads $span]
    }
    close $report
    puts [format "slowest nets: %d over the repair target %.3f ns, %d over the limit %.3f ns (%s)" \
        $over_target $target $over_limit $limit $path]
}
