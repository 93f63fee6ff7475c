# Tie cells, buffers on constant nets and the inputs that tie cells hold, in one layout database,
# functional mode (test_mode and scan_en held low). The table (CONSTANT_TABLE) has a row for each
# tie cell, for each buffer, inverter or delay cell whose output is constant, for each other cell
# whose output is constant, and for each input held by a tie cell, and an end row with the count of
# each. scripts/constant_summary.py reads it.
source flow/settings.tcl

foreach name {CONSTANT_DB CONSTANT_LIBS CONSTANT_TABLE CONSTANT_THREADS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "Error: $name is not set"
        exit 1
    }
}
foreach lef $lef_files { read_lef $lef }
foreach lib $::env(CONSTANT_LIBS) { read_liberty $lib }
set_thread_count $::env(CONSTANT_THREADS)

set table [open $::env(CONSTANT_TABLE) w]
proc row {args} { puts $::table [join $args \t] }

proc is_tie {master} { string match sg13g2_tie* $master }
proc is_repeater {master} {
    expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]
        || [string match sg13g2_dlygate* $master]}
}
proc um {value} { format %.3f [expr {double($value) / $::dbu}] }

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
    }
    return NULL
}

proc input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
    }
    return NULL
}

proc sim_value {iterm} {
    set inst [$iterm getInst]
    set pin [sta::Instance_find_pin [dict get $::sta_insts [$inst getName]] [[$iterm getMTerm] getName]]
    sta::pin_sim_logic_value $pin
}

# the driver of a net: an output pin, an input port, or nothing
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list iterm $iterm] }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port $bterm] }
    }
    return {none NULL}
}

if {[catch {
    read_db $::env(CONSTANT_DB)
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc
    row session func $::env(CONSTANT_DB)

    set sta_insts [dict create]
    foreach instance [sta::network_leaf_instances] {
        dict set sta_insts [[sta::sta_to_db_inst $instance] getName] $instance
    }

    # tie cells
    set ties 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![is_tie $master]} continue
        set output [output_of $inst]
        set loads 0
        if {$output ne "NULL"} {
            set net [$output getNet]
            foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
            foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "OUTPUT"} { incr loads } }
        }
        lassign [centre $inst] x y
        row tie [$inst getName] $master [um $x] [um $y] $loads [string match spare_* [$inst getName]]
        incr ties
    }

    # Every constant output: a buffer, inverter or delay cell is traced back to its root, and other
    # logic with a constant output is listed on its own, since its net is constant without a tie.
    set repeaters 0
    set logic 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[is_tie $master] || [[$inst getMaster] isBlock]} continue
        set output [output_of $inst]
        if {$output eq "NULL"} continue
        set value [sim_value $output]
        if {$value ni {0 1}} continue
        if {![is_repeater $master]} {
            set loads 0
            foreach iterm [[$output getNet] getITerms] { if {[$iterm isInputSignal]} { incr loads } }
            row logic [$inst getName] $master $value $loads
            incr logic
            continue
        }
        set depth 1
        set cell $inst
        while 1 {
            lassign [driver_of [[input_of $cell] getNet]] kind object
            if {$kind eq "port"} {
                set root [$object getName]
                set class port
                break
            }
            if {$kind eq "none"} {
                set root -
                set class none
                break
            }
            set cell [$object getInst]
            set cell_master [[$cell getMaster] getName]
            if {[is_tie $cell_master]} {
                set root [$cell getName]
                set class tie
                break
            }
            if {![is_repeater $cell_master]} {
                set root [$cell getName]
                set class logic
                break
            }
            incr depth
        }
        set area [expr {double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
        lassign [centre $inst] x y
        row buffer [$inst getName] $master [format %.3f $area] [um $x] [um $y] $value $root $class $depth
        incr repeaters
    }

    # Inputs held by a tie cell, found forward from each tie through buffers, inverters and delay
    # cells. Macro pins are placed by the pin, since a macro is hundreds of microns across.
    set pins 0
    foreach inst [$block getInsts] {
        if {![is_tie [[$inst getMaster] getName]]} continue
        set output [output_of $inst]
        if {$output eq "NULL"} continue
        lassign [centre $inst] tie_x tie_y
        set front [list [list [$output getNet] 0]]
        while {[llength $front]} {
            set next {}
            foreach item $front {
                lassign $item net depth
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set load [$iterm getInst]
                    set master [$load getMaster]
                    # spare inverters have no output net, so their inputs are listed as loads
                    set load_output [output_of $load]
                    if {[is_repeater [$master getName]] && $load_output ne "NULL"} {
                        lappend next [list [$load_output getNet] [expr {$depth + 1}]]
                        continue
                    }
                    set pin_name [[$iterm getMTerm] getName]
                    if {[$master isBlock]} {
                        set kind macro
                        lassign [$iterm getAvgXY] found x y
                        if {!$found} { lassign [centre $load] x y }
                    } else {
                        lassign [centre $load] x y
                        if {$pin_name eq "RESET_B"} {
                            set kind reset
                        } elseif {$pin_name eq "SET_B"} {
                            set kind set
                        } else {
                            set kind other
                        }
                    }
                    set distance [expr {abs($x - $tie_x) + abs($y - $tie_y)}]
                    row pin $kind [$load getName]/$pin_name [$master getName] [um $x] [um $y] \
                        [sim_value $iterm] [$inst getName] [um $tie_x] [um $tie_y] [um $distance] $depth
                    incr pins
                }
            }
            set front $next
        }
    }

    row end $ties $repeaters $logic $pins
    close $table
    puts "constants: $ties tie cells, $repeaters buffers on constant nets, $logic other constant outputs, $pins tied inputs"
} message]} {
    puts "Error: $message\n$::errorInfo"
    exit 1
}
