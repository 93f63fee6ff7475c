source flow/config.tcl
source flow/open.tcl
read_db $build/2_macros.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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
set_io_pin_constraint -region top:$corridor_start-$corridor_end -pin_names [port_names $apb_pins]

# test ports on the west edge
set_io_pin_constraint -region left:[join $test_pin_span -] -pin_names [port_names $test_pins]

place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2

write_db $build/3_pins.odb
write_def $build/3_pins.def
