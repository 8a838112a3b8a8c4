# Power grid

# Connect the supply pins of cells added since the floorplan
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid of rails, TopMetal1 straps and a ring fed by the pads
# Metal5 carries no straps. Metal5 runs along the Metal1 rails, so each strap
# joined to its rail became a via stack the length of the core that walled off
# Metal2 to Metal4 every few rows, and global routing overflowed.
define_pdn_grid -name core -voltage_domains CORE -connect_to_pads
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
    -core_offsets $ring_core_offset -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_strap_width -pitch $topmetal1_strap_pitch \
    -offset [expr {$topmetal1_strap_pitch / 4}] -extend_to_core_ring

# Cross the TopMetal1 straps with TopMetal2 straps that end on the east and west ring
# Without them the west and east pads fed the core only along the ring and the
# Metal1 rails, and the rail between the ring and the first strap carried more
# than its electromigration limit.
add_pdn_stripe -grid core -layer TopMetal2 -width $topmetal2_strap_width -pitch $topmetal2_strap_pitch \
    -offset [expr {$topmetal2_strap_pitch / 2}] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Join the turned SRAMs' Metal4 supply pins to the TopMetal1 straps that cross them
# The SRAM grid gets no straps of its own, since pdngen would cut the core's
# straps around it and leave the macro straps unconnected.
define_pdn_grid -name sram -macro -cells $sram_master -halo [expr {$macro_halo / 2}] -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 TopMetal1}

pdngen

# Draw the rail along the keep-out's lowest edge
# The grid builder draws the rail between two rows only where a row lies above it,
# so the row under the keep-out gets no top rail east of keepout_x0, and east of
# the macro columns nothing else joins its cells' supply pins. The rail runs on to
# the piece that reaches the ring.
set edge_y [dbu $keepout_y0]
set half_rail [dbu [expr {$rail_width / 2}]]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] != $edge_y || [$box xMax] <= [dbu $keepout_x0]} { continue }
    set net_name [expr {[$row getOrient] eq "MX" ? "VSS" : "VDD"}]
    set swire [lindex [[$block findNet $net_name] getSWires] 0]
    set x0 [expr {max([$box xMin], [dbu $keepout_x0])}]
    set x1 [expr {[dbu $core_x1] + 2 * $half_rail}]
    odb::dbSBox_create $swire [$tech findLayer Metal1] $x0 [expr {$edge_y - $half_rail}] \
        $x1 [expr {$edge_y + $half_rail}] FOLLOWPIN
    puts [format "pdn: %s rail along the keep-out edge from %.2f to %.2f um" $net_name [um $x0] [um $x1]]
}

# Stop on any supply shape that the grid leaves unconnected
check_power_grid -net VDD
check_power_grid -net VSS
