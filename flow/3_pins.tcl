source flow/settings.tcl
source flow/open.tcl
read_db $build/2_macros.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A revision that keeps another's pins places each one where its settings list it.
if {$pin_places ne ""} {
    source $pin_places
} else {
    proc port_names {patterns} {
        lmap port [get_ports $patterns] { get_full_name $port }
    }

    # the corridor between the capture array and the histogram column
    set capture_right 0
    set histogram_left $die_width
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        set box [$inst getBBox]
        if {$master eq $capture_master} {
            set capture_right [expr {max($capture_right, double([$box xMax]) / $dbu)}]
        } elseif {$master eq $histogram_master} {
            set histogram_left [expr {min($histogram_left, double([$box xMin]) / $dbu)}]
        }
    }

    # clock and raw codes at the south-west corner, beside the ADC
    set_io_pin_constraint -region bottom:[join $adc_pin_span -] -pin_names [port_names $adc_pins]

    # corrected samples on the east edge, at the end of the south band
    set_io_pin_constraint -region right:[join $corr_pin_span -] -pin_names [port_names $corr_pins]

    # apb on the north edge over the corridor
    set corridor_start [expr {round($capture_right + $apb_pin_margin)}]
    set corridor_end [expr {round($histogram_left - $apb_pin_margin)}]
    if {$apb_pins_even} {
        # A revision whose settings ask for it spreads the APB pins evenly over the span, in the order
        # of apb_pins and by bit within a bus, each on the Metal2 track nearest its even place.
        set names {}
        foreach pattern $apb_pins {
            foreach name [lsort -dictionary [port_names $pattern]] {
                if {$name ni $names} { lappend names $name }
            }
        }
        set start [expr {$capture_right + $apb_pin_margin}]
        set span [expr {$histogram_left - $apb_pin_margin - $start}]
        set pitch [expr {$span / ([llength $names] - 1)}]
        set grid [$block findTrackGrid [[ord::get_db_tech] findLayer Metal2]]
        lassign [$grid getGridPatternX 0] track_origin track_count track_step
        set index 0
        foreach name $names {
            set x [expr {round(($start + $index * $pitch) * $dbu)}]
            set x [expr {($track_origin + round(double($x - $track_origin) / $track_step) * $track_step) / double($dbu)}]
            place_pin -pin_name $name -layer Metal2 -location [list $x $die_height] -pin_size {0.2 0.72} \
                -force_to_die_boundary
            incr index
        }
        puts [format "apb: %d pins %.3f um apart on average from %.2f to %.2f um" \
            [llength $names] $pitch $start [expr {$start + $span}]]
    } else {
        set_io_pin_constraint -region top:$corridor_start-$corridor_end -pin_names [port_names $apb_pins]
    }

    # test ports on the west edge
    set_io_pin_constraint -region left:[join $test_pin_span -] -pin_names [port_names $test_pins]

    place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2
}

write_db $build/3_pins.odb
write_def $build/3_pins.def
