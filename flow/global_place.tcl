# Global placement

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# Load the floorplan at the slow corner
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_db $::env(FLOORPLAN_DB)
foreach sdc $::env(SDC) {
    read_sdc $sdc
}
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -]

# Place globally, timing driven
set start [clock seconds]
global_placement -timing_driven -density $place_density
puts "global_place: global placement took [expr {[clock seconds] - $start}] s"

write_db $out_dir/$design_top.odb
puts "global_place: written to $out_dir"
