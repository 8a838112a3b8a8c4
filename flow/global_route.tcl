# Global route

set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

# Derate the routing capacity by layer
# Crowding Metal2 slows detailed routing most, so the lower layers keep more
# room free than the upper ones. Metal2 and Metal3 at 0.65 and 0.5 left single
# tracks of overflow in the SRAM channels.
foreach {layers adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}

# Route, with no congestion report left from an earlier run
file delete {*}[glob -nocomplain $out_dir/congestion*.rpt]
set start [clock seconds]
global_route -congestion_report_file $out_dir/congestion.rpt -verbose
puts "global route: routing took [expr {[clock seconds] - $start}] s"
estimate_parasitics -global_routing
report_stage global

# Repair slew, load and timing on the routes
# Long tie and reset nets meet their slew limit on placement's wire estimate and
# miss it on the routes, so they are repaired here again, with a margin for the
# detailed routes.
set start [clock seconds]
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion_repair.rpt
puts "global route: repair took [expr {[clock seconds] - $start}] s"

# Add diodes where the routes break the antenna rules
set start [clock seconds]
global_route -start_incremental
repair_antennas sg13g2_antennanp -ratio_margin 30
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion_antenna.rpt
puts "global route: antenna repair took [expr {[clock seconds] - $start}] s"

# Save the routes with the timing they give
global_connect
estimate_parasitics -global_routing
report_stage repaired
report_design_area

write_db $out_dir/global.odb
puts "global route: written to $out_dir"
