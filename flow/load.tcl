# Stage loading after placement

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# Name the fast corner's views of the kit
set fast_libs [list \
    $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
    $platform_dir/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib]
set corners {slow fast}

# Read both corners and the stage's input
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
define_corners {*}$corners
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $::env(INPUT_DB)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -]

# Read the flow constraints
proc read_constraints {} {
    foreach sdc $::env(SDC) {
        read_sdc $sdc
    }
    if {[info exists ::clock_tree_built] && $::clock_tree_built} { set_propagated_clock [all_clocks] }
}
read_constraints

# Time a stage by clock and corner, into the log and $out_dir/timing_NAME.txt
proc report_stage {name} {
    global corners out_dir
    set report [open $out_dir/timing_$name.txt w]
    puts $report [format "%-14s %-5s %9s %10s %6s %9s %10s %6s" group corner setup_ns tns_ns fails hold_ns tns_ns fails]
    foreach group [sta::path_group_names] {
        if {$group eq "unconstrained"} { continue }
        foreach corner $corners {
            set row {}
            foreach delay {max min} {
                set worst ""
                set total 0.0
                set failing 0
                foreach path [find_timing_paths -path_delay $delay -corner $corner -path_group [list $group] \
                        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
                    set slack [get_property $path slack]
                    if {$worst eq "" || $slack < $worst} { set worst $slack }
                    if {$slack < 0} {
                        set total [expr {$total + $slack}]
                        incr failing
                    }
                }
                if {$worst eq ""} { lappend row - - - } else { lappend row $worst $total $failing }
            }
            set line [format "%-14s %-5s %9s %10s %6s %9s %10s %6s" [string map {" " _} $group] $corner {*}[lmap value $row {
                if {[string is double -strict $value] && ![string is integer -strict $value]} {
                    format %.3f $value
                } else { set value }
            }]]
            puts $report $line
            puts "$name: $line"
        }
    }
    close $report
    report_checks -path_delay max -group_path_count 5 -corner slow -fields {fanout cap slew} -digits 3 \
        > $::out_dir/paths_${name}_setup.txt
    report_checks -path_delay min -group_path_count 5 -corner fast -fields {fanout cap slew} -digits 3 \
        > $::out_dir/paths_${name}_hold.txt
}
