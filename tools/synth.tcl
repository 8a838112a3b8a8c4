# Synthesis of the chip top

foreach word $argv {
    set pair [split $word =]
    set opt([lindex $pair 0]) [join [lrange $pair 1 end] =]
}
foreach key {top sweeps files sdc out platform} {
    if {![info exists opt($key)]} { error "synth.tcl: missing $key=" }
}
set lib_dir $opt(platform)/lib
set out $opt(out)
file mkdir $out

set_thread_count [expr {[info exists opt(threads)] ? $opt(threads) : 8}]

# Slow libraries, the SRAM last
read_liberty $lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $lib_dir/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $lib_dir/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef $opt(platform)/lef/sg13g2_tech.lef

# Pads only as instantiated, scan flops only from the scan step
set_dont_use {sg13g2_IOPad* sg13g2_sdf* sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2}

# Keep every register of the RTL so the rtl check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set sources {}
set list [open $opt(files)]
foreach line [split [read $list] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} { lappend sources $line }
}
close $list
puts "synth: [llength $sources] source files, SWEEPS=$opt(sweeps)"
read_rtl -top $opt(top) -parameter SWEEPS=$opt(sweeps) {*}$sources
link_design

read_sdc $opt(sdc)

# Keep pads, clock gates, reset bypasses and SRAMs as instantiated, also supply pads that drive nothing
set kept {}
foreach cell [get_cells -hierarchical *] {
    if {[string match {sg13g2_IOPad*} [get_property $cell ref_name]] ||
        [string match {sg13g2_slgcp_*} [get_property $cell ref_name]] ||
        [string match {sg13g2_mux2_2} [get_property $cell ref_name]] ||
        [string match {RM_IHPSG13_*} [get_property $cell ref_name]]} {
        lappend kept $cell
    }
}
puts "synth: [llength $kept] pads, clock gates and SRAMs kept"
set_dont_touch $kept

if {[info exists opt(stages)] && $opt(stages) ne ""} {
    file delete -force $opt(stages)
    synthesize -stages $opt(stages)
} else {
    synthesize
}

report_results > $out/results.txt
report_results
report_estimate > $out/estimate.txt
report_cell_usage -flat > $out/cell_usage.txt
write_netlist $out/$opt(top).v
write_register_record $out/registers.tsv
write_cell_counts -netlist $out/$opt(top).v -top $opt(top) $out/cell_counts.txt

# Sum the counts by kind
array set count {total 0 std_cells 0 logic 0 flops 0 buffers 0 ties 0 pads 0 macros 0}
array set area {total 0.0 std_cells 0.0 logic 0.0 flops 0.0 pads 0.0 macros 0.0}
set counts [open $out/cell_counts.txt]
foreach line [split [read $counts] \n] {
    if {[llength $line] != 3 || ![string is integer [lindex $line 0]] || [lindex $line 2] eq "cells"} { continue }
    lassign $line number cell_area cell
    incr count(total) $number
    set area(total) [expr {$area(total) + $cell_area}]
    if {[string match sg13g2_IOPad* $cell]} {
        set kinds pads
    } elseif {[string match RM_IHPSG13_* $cell]} {
        set kinds macros
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $cell]} {
        set kinds {std_cells buffers}
    } elseif {[string match sg13g2_tie* $cell]} {
        set kinds {std_cells ties}
    } elseif {[regexp {^sg13g2_s?dfr} $cell]} {
        set kinds {std_cells logic flops}
    } else {
        set kinds {std_cells logic}
    }
    foreach kind $kinds {
        incr count($kind) $number
        if {[info exists area($kind)]} { set area($kind) [expr {$area($kind) + $cell_area}] }
    }
}
close $counts
set summary [open $out/counts.txt w]
puts $summary "sweeps $opt(sweeps)"
foreach kind {total std_cells logic flops buffers ties pads macros} { puts $summary "cells_$kind $count($kind)" }
foreach kind {total std_cells logic flops pads macros} { puts $summary [format "area_%s_um2 %.1f" $kind $area($kind)] }
close $summary
puts "synth: $count(total) cells, $count(logic) logic cells without buffers and ties, $count(flops) flops"
puts [format "synth: standard cell area %.0f um2, total %.0f um2" $area(std_cells) $area(total)]
