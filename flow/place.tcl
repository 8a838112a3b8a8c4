# Placement

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# Load the stitched placement at the slow corner
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_db $::env(STITCHED_DB)
foreach sdc $::env(SDC) {
    read_sdc $sdc
}
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -]

# Repair slew, load and fanout
set start [clock seconds]
estimate_parasitics -placement
repair_design
puts "place: repair_design took [expr {[clock seconds] - $start}] s"

# Legalize
set start [clock seconds]
detailed_placement
check_placement
puts "place: detailed placement took [expr {[clock seconds] - $start}] s"

global_connect
estimate_parasitics -placement

# Report the setup slack of each path group, with ideal clocks
set report [open $out_dir/timing.txt w]
puts $report [format "%-14s %10s %10s %8s" group wns_ns tns_ns failing]
foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} { continue }
    set worst ""
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_delay max -path_group [list $group] -group_path_count 100000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    if {$worst eq ""} { continue }
    puts $report [format "%-14s %10.3f %10.3f %8d" [string map {" " _} $group] $worst $total $failing]
    puts [format "place: %-14s wns %7.3f ns, tns %9.3f ns, %d failing endpoints" $group $worst $total $failing]
}
close $report
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} \
    -digits 3 > $out_dir/worst_paths.txt
report_tns > $out_dir/summary.txt
report_wns >> $out_dir/summary.txt
report_design_area >> $out_dir/summary.txt

write_db $out_dir/$design_top.odb
write_def $out_dir/$design_top.def
write_verilog $out_dir/$design_top.v
puts "place: written to $out_dir"
