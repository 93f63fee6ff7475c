# words: TOP FILELIST SDC OUTDIR THREADS
lassign $argv top file_list sdc out_dir threads

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count $threads

# libraries, macros last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

# Scan flops come in by swap after the floorplan, and clock gates only where the RTL instantiates
# them, so synthesis maps to plain flops and never picks a gate of its own.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_decap* sg13g2_fill*}

# sources
set channel [open $file_list]
set sources [split [string trim [read $channel]] "\n"]
close $channel
read_rtl -top $top {*}$sources

# registers stay by name, constant and equal ones too, so the RTL check pairs them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

link_design
# a revision with its own clk_adc period names it in CLK_ADC_PERIOD (flow/revision.mk); the SDC
# reads it as clk_adc_period
if {[info exists ::env(CLK_ADC_PERIOD)] && $::env(CLK_ADC_PERIOD) ne ""} {
    set clk_adc_period $::env(CLK_ADC_PERIOD)
    puts "clk_adc period: $clk_adc_period ns"
}
read_sdc -read_dir /opt/signoff $sdc

# Nets that the RTL marks (* keep *) for the B1 change are also held by dont_touch. A kept net
# that equals another kept net, as a write enable equals its valid flag in A0, then gets a driver
# of its own instead of losing its name.
set kept_names {}
foreach source $sources {
    set channel [open $source]
    set text [read $channel]
    close $channel
    foreach {match name} [regexp -all -inline {\(\*\s*keep\s*\*\)\s*(?:input|output)?\s*(?:logic|wire|reg)?\s*(?:\[[^\]]*\]\s*)*(\w+)} $text] {
        lappend kept_names $name
    }
}
set kept_nets {}
foreach name [lsort -unique $kept_names] {
    lappend kept_nets {*}[get_nets -quiet [list $name *.$name]]
}
puts "kept nets held: [llength $kept_nets]"
if {[llength $kept_nets]} { set_dont_touch $kept_nets }

# explicit clock gates, held also where an enable is constant
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
puts "clock gates held: [llength $clock_gates]"
set_dont_touch $clock_gates

file mkdir $out_dir/stages
synthesize -stages $out_dir/stages

report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_netlist $out_dir/$top.v
write_netlist -marks $out_dir/$top.marks.v
write_register_record $out_dir/registers.tsv

# nets that the RTL keeps for the B1 change, listed for the layout to hold
set marked [open $out_dir/$top.marks.v]
set listed [open $out_dir/keep_nets.txt w]
set kept 0
while {[gets $marked line] >= 0} {
    if {[regexp {\(\* (keep|dont_touch) \*\)} $line]} { set kept 1; continue }
    if {$kept && [regexp {^\s*wire\s+\\?(\S+)\s*;} $line -> name]} { puts $listed $name }
    set kept 0
}
close $marked
close $listed
