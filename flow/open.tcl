foreach lef $lef_files { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
set_thread_count $threads
