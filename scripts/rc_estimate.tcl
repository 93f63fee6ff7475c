# The placement estimate of a routed layout with the platform's own wire and via values, written as
# SPEF for scripts/rc_fit.py.
source flow/settings.tcl

foreach name {RC_DB RC_SPEF RC_THREADS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "Error: $name is not set"
        exit 1
    }
}
set threads $::env(RC_THREADS)
source flow/open.tcl

if {[catch {
    read_db $::env(RC_DB)
    source $platform/setRC.tcl
    estimate_parasitics -placement -spef_file $::env(RC_SPEF)
} message]} {
    puts "Error: $message\n$::errorInfo"
    exit 1
}
