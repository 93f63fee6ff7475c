set fast_libs [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit/sg13g2_sram/lib/${capture_master}_fast_1p32V_m55C.lib \
    $kit/sg13g2_sram/lib/${histogram_master}_fast_1p32V_m55C.lib]

foreach lef $lef_files { read_lef $lef }
define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
set_thread_count $threads

# Stage figures by mode. The stages time the test controls free, so that shift paths are repaired
# too; that timing mixes both modes and is printed only under its own name, never as the stage's WNS.
proc report_modes {stage {path ""}} {
    set lines {}
    set_case_analysis 0 [get_ports {test_mode scan_en}]
    lappend lines [format "%s, functional mode (test_mode and scan_en low): setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" \
        $stage [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
    unset_case_analysis [get_ports {test_mode scan_en}]
    lappend lines [format "%s, test controls free (both modes at once, not a mode of the block): setup WNS %.3f ns, hold WNS %.3f ns" \
        $stage [worst_slack -max] [worst_slack -min]]
    foreach line $lines { puts $line }
    if {$path ne ""} {
        set report [open $path a]
        puts $report [join $lines \n]
        close $report
    }
}
