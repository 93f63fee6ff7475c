set fast_libs [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit/sg13g2_sram/lib/${capture_master}_fast_1p32V_m55C.lib \
    $kit/sg13g2_sram/lib/${histogram_master}_fast_1p32V_m55C.lib]

foreach lef $lef_files { read_lef $lef }
define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
set_thread_count $threads
