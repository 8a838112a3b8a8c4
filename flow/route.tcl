# Detailed route

set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

# Route
set start [clock seconds]
detailed_route -output_drc $out_dir/drc.rpt -droute_end_iter 64 -verbose 1
puts "route: detailed route took [expr {[clock seconds] - $start}] s"

# Repair the antenna violations that the router left, then route again
set antennas [check_antennas -report_file $out_dir/antenna.rpt]
puts "route: $antennas antenna violations"
if {$antennas > 0} {
    set start [clock seconds]
    repair_antennas sg13g2_antennanp
    detailed_placement
    check_placement
    detailed_route -output_drc $out_dir/drc.rpt -droute_end_iter 64 -verbose 1
    set antennas [check_antennas -report_file $out_dir/antenna.rpt]
    puts "route: antenna repair took [expr {[clock seconds] - $start}] s, $antennas violations left"
}

# Save the routed design
global_connect
write_db $out_dir/$design_top.odb
write_def $out_dir/$design_top.def
puts "route: written to $out_dir"

# Time the extracted routes
# The database is written first, since extraction drops the router's patches.
set start [clock seconds]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$design_top.spef
read_spef $out_dir/$design_top.spef
puts "route: extraction took [expr {[clock seconds] - $start}] s"
report_stage routed
report_design_area
