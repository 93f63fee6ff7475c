source flow/config.tcl
set threads 6
set corner $::env(VIEW_CORNER)
set suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set memory_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

# one corner a session, so that no view takes another corner's clock-to-output
foreach lef $lef_files { read_lef $lef }
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$suffix.lib
read_liberty $kit/sg13g2_sram/lib/${capture_master}_$memory_suffix.lib
read_liberty $kit/sg13g2_sram/lib/${histogram_master}_$memory_suffix.lib
set_thread_count $threads
read_db $build/final/$top.odb

# The views' SDC has no driving cells, which the top gives its own.
set ::clock_tree_built 1
read_sdc $build/views/func_views.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

write_timing_model -library_name ${top}_$corner $build/views/${top}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef $build/views/$top.lef
    write_spef $build/views/$top.spef
    write_sdc $build/views/$top.sdc
}
