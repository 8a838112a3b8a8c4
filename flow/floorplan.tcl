# Floorplan

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

proc snap_up {value step} { return [expr {ceil($value / $step - 1e-9) * $step}] }
proc snap_down {value step} { return [expr {floor($value / $step + 1e-9) * $step}] }
proc um {dbu} { return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}] }
proc dbu {microns} { return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}] }

# Read the netlist
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $design_top

set block [ord::get_db_block]
set db [ord::get_db]

# Sort the instances by kind
set pads {}
set macros {}
set cell_area 0.0
set scan_growth 0.0
set flop_count 0
array set twin $scan_twins
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isPad]} {
        lappend pads $inst
    } elseif {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master isCore]} {
        set cell_area [expr {$cell_area + $area}]
        if {[info exists twin($name)]} {
            set scan_master [$db findMaster $twin($name)]
            set scan_growth [expr {$scan_growth + [um [$scan_master getWidth]] * [um [$scan_master getHeight]] - $area}]
            incr flop_count
        }
    }
}
set macro_area 0.0
foreach inst $macros {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "floorplan: %d pads, %d macros, %d flops" [llength $pads] [llength $macros] $flop_count]

# Derive the core side from the three rules
set sram [$db findMaster $sram_master]
set sram_long [um [$sram getWidth]]
set sram_short [um [$sram getHeight]]
# Ring margin, I/O cells, bond pads and seal-ring space on each side of the core
set io_offset [expr {$bondpad_size + $sealring_space}]
set edge_space [expr {$core_margin + $io_cell_height + $io_offset}]
# The pad ring's die holds the longest edge of sites and pad gaps between the corner
# cells; its core is the largest that leaves the edge space on whole rows
set pad_row 0.0
foreach edge {west north east south} {
    set row [expr {$pad_sites_per_edge * $pad_width}]
    foreach name $pad_order($edge) {
        if {$name in $spaced_pads} { set row [expr {$row + 2 * $pad_gap}] }
    }
    set pad_row [expr {max($pad_row, $row)}]
}
set pad_die_side [expr {$pad_row + 2 * ($io_cell_height + $io_offset)}]
set figure(pad_ring) [expr {$pad_die_side - 2 * [snap_up $edge_space $row_height]}]
set usable_share [expr {1.0 - $keepout_fraction * $keepout_fraction}]
set start_area [expr {$macro_area + $cell_area + $scan_growth}]
set figure(utilization) [expr {sqrt($start_area / ($usable_share * $max_utilization))}]
set figure(macro_columns) [expr {2 * $sram_long + $macro_stack_gap + 2 * $macro_halo + $input_band}]
puts [format "floorplan: cell area %.0f um2, scan growth %.0f um2, macro area %.0f um2" \
    $cell_area $scan_growth $macro_area]
foreach name {pad_ring utilization macro_columns} {
    puts [format "floorplan: %-13s rule gives S = %8.1f um" $name $figure($name)]
}

# Take the pad ring's outline; the other rules must fit in its core
set core_side [snap_down $figure(pad_ring) $core_step]
foreach name {utilization macro_columns} {
    if {$figure($name) > $core_side + 1e-6} {
        error [format "floorplan: the %s rule needs S = %.2f um, over the pad ring's %.2f um" $name $figure($name) $core_side]
    }
}
set rule pad_ring
set start_utilization [expr {$start_area / ($usable_share * $core_side * $core_side)}]
puts [format "floorplan: pad outline, S = %.2f um, starting utilization %.1f%%" $core_side [expr {100 * $start_utilization}]]

# Take the pad ring's die with the core centred
set die_side $pad_die_side
set core_x0 [expr {round(($die_side - $core_side) / 2 / $site_width) * $site_width}]
set core_y0 [expr {round(($die_side - $core_side) / 2 / $row_height) * $row_height}]
foreach origin [list $core_x0 $core_y0] {
    if {$origin < $edge_space - 1e-6 || $die_side - $origin - $core_side < $edge_space - 1e-6} {
        error "floorplan: the core at $origin um leaves less than $edge_space um to the die edge"
    }
}
set core_x1 [expr {$core_x0 + $core_side}]
set core_y1 [expr {$core_y0 + $core_side}]
puts [format "floorplan: die %.2f um square, core (%.2f %.2f) to (%.2f %.2f)" \
    $die_side $core_x0 $core_y0 $core_x1 $core_y1]

initialize_floorplan -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $site_name

# Set the tracks on the cells' own pitches
make_tracks Metal1 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Connect the supply pins first, so that the pad ring joins them by abutment
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

# Find each signal pad by the port on its pad pin
array set pad_of_port {}
foreach inst $pads {
    set pad_pin [$inst findITerm pad]
    if {$pad_pin eq "NULL" || $pad_pin eq ""} { continue }
    set net [$pad_pin getNet]
    if {$net eq "NULL"} { error "floorplan: pad [$inst getName] has no net on its pad pin" }
    foreach bterm [$net getBTerms] { set pad_of_port([$bterm getName]) $inst }
}

# Take the supply pads in name order, those that name the edge first
array set supply_pool {}
foreach {kind master} $supply_pad_masters { set supply_pool($kind) {} }
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $pads] {
    foreach {kind master} $supply_pad_masters {
        if {[[$inst getMaster] getName] eq $master} { lappend supply_pool($kind) $inst }
    }
}
proc take_supply_pad {kind edge} {
    upvar supply_pool pool
    set index 0
    foreach inst $pool($kind) {
        if {[string match -nocase "*$edge*" [$inst getName]]} { break }
        incr index
    }
    if {$index >= [llength $pool($kind)]} { set index 0 }
    if {[llength $pool($kind)] == 0} { error "floorplan: no $kind pad left for the $edge edge" }
    set inst [lindex $pool($kind) $index]
    set pool($kind) [lreplace $pool($kind) $index $index]
    return $inst
}

# Make the pad ring rows
make_fake_io_site -name IOLibSite -width 1 -height $io_cell_height
make_fake_io_site -name IOLibCSite -width $io_cell_height -height $io_cell_height
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

# Place the pads from the start of each row, abutting but for the gaps beside the spaced
# pads; place_io_fill closes the gaps and the filler site
set row_start [expr {$io_offset + $io_cell_height}]
set row_end [expr {$die_side - $row_start}]
set placed_pads 0
foreach {edge row reversed} {west IO_WEST 0 north IO_NORTH 0 east IO_EAST 1 south IO_SOUTH 0} {
    set names $pad_order($edge)
    if {[llength $names] != $pad_sites_per_edge} { error "floorplan: $edge edge lists [llength $names] sites" }
    if {$reversed} { set names [lreverse $names] }
    set location $row_start
    foreach name $names {
        set gap [expr {$name in $spaced_pads ? $pad_gap : 0.0}]
        set location [expr {$location + $gap}]
        set site_start $location
        set location [expr {$location + $pad_width + $gap}]
        if {$name eq "FILLER"} { continue }
        if {[dict exists $supply_pad_masters $name]} {
            set inst [take_supply_pad $name $edge]
        } elseif {[info exists pad_of_port($name)]} {
            set inst $pad_of_port($name)
        } else {
            error "floorplan: no pad drives or reads port $name"
        }
        place_pad -row $row -location $site_start [$inst getName]
        incr placed_pads
    }
    if {$location > $row_end + 1e-6} { error "floorplan: the $edge edge ends at $location um, past $row_end um" }
    puts [format "floorplan: %s edge, %.1f um of pads and gaps in %.1f um" $edge [expr {$location - $row_start}] [expr {$row_end - $row_start}]]
}
if {$placed_pads != [llength $pads]} {
    error "floorplan: placed $placed_pads pads of [llength $pads] in the netlist"
}
puts "floorplan: $placed_pads pads placed"

place_corners $io_corner_master
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} { place_io_fill -row $row {*}$io_filler_masters }
connect_by_abutment
set pad_names {}
foreach inst $pads { lappend pad_names [$inst getName] }
place_bondpad -bond $bondpad_master -offset [list 5.0 [expr {-$bondpad_size}]] $pad_names
remove_io_rows

# Put each signal port on Metal5 of its bond pad
# The bond pad carries the net on every layer from Metal2 up, so the port is the
# same pad; on TopMetal2 it would count as a signal above Metal5.
set port_layer [[ord::get_db_tech] findLayer Metal5]
set moved_ports 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} { continue }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne "TopMetal2"} { continue }
            set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            odb::dbBox_destroy $box
            odb::dbBox_create $bpin $port_layer {*}$rect
            incr moved_ports
        }
    }
}
puts "floorplan: $moved_ports signal ports on Metal5"

# Place the macros in columns of two, pin edges facing across each pair's channel
# Column slots run west to east: the west pair, then the columns west of 0.8 S;
# the settings may leave slots empty (macro_column_slots)
set banks {}
foreach inst $macros {
    if {![regexp {\[(\d+)\]} [$inst getName] -> bank]} { set bank [llength $banks] }
    lappend banks [list $bank $inst]
}
set banks [lsort -integer -index 0 $banks]
if {[llength $banks] != 2 * [llength $macro_column_slots]} {
    error "floorplan: [llength $banks] macros for [llength $macro_column_slots] columns of two"
}
set east_edge [snap_down [expr {$core_x0 + $macro_east_limit * $core_side - $macro_halo}] $site_width]
set slot_x [list \
    $core_x0 \
    [snap_up [expr {$core_x0 + $sram_short + $macro_channel}] $site_width] \
    [snap_down [expr {$east_edge - 2 * $sram_short - $macro_channel}] $site_width] \
    [snap_down [expr {$east_edge - $sram_short}] $site_width]]
set slot_orient {R90 R270 R90 R270}
set index 0
foreach entry $banks {
    set inst [lindex $entry 1]
    set slot [lindex $macro_column_slots [expr {$index / 2}]]
    set level [expr {$index % 2}]
    set x [lindex $slot_x $slot]
    set y [expr {$core_y0 + $level * ($sram_long + $macro_stack_gap)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] \
        -orientation [lindex $slot_orient $slot] -exact
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %s at (%.2f %.2f) %s" [$inst getName] $x $y [lindex $slot_orient $slot]]
    incr index
}

# Cut the rows around the macros
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Limit the cell density in the upper west channel where the settings ask
# Cells of the input side that settle there add their wires to the channel's own
# vertical trunks; the limit leaves them the band above the columns.
if {$channel_max_density < 100} {
    set channel_x0 [expr {[lindex $slot_x 0] + $sram_short + $macro_halo}]
    set channel_x1 [expr {[lindex $slot_x 1] - $macro_halo}]
    set channel_y0 [expr {$core_y0 + 1.5 * $sram_long + $macro_stack_gap}]
    set channel_y1 [expr {$core_y0 + 2 * $sram_long + $macro_stack_gap}]
    create_blockage -region [list $channel_x0 $channel_y0 $channel_x1 $channel_y1] -max_density $channel_max_density
    puts [format "floorplan: cells at most %d%% dense in (%.2f %.2f) to (%.2f %.2f)" \
        $channel_max_density $channel_x0 $channel_y0 $channel_x1 $channel_y1]
}

# Clear the keep-out at the northeast core corner of rows, cells and signal wires
set keepout_x0 [expr {$core_x0 + [snap_down [expr {(1 - $keepout_fraction) * $core_side}] $site_width]}]
set keepout_y0 [expr {$core_y0 + [snap_down [expr {(1 - $keepout_fraction) * $core_side}] $row_height]}]
set keepout [list $keepout_x0 $keepout_y0 $core_x1 $core_y1]
puts [format "floorplan: keep-out (%.2f %.2f) to (%.2f %.2f)" {*}$keepout]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box yMin]] < $keepout_y0 - 1e-6 || [um [$box xMax]] <= $keepout_x0 + 1e-6} { continue }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set origin_x [$box xMin]
    set origin_y [$box yMin]
    set site_step [$site getWidth]
    odb::dbRow_destroy $row
    set sites [expr {([dbu $keepout_x0] - $origin_x) / $site_step}]
    if {$sites > 0} {
        odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites $site_step
    }
}

# Start the blockages a rail width above the keep-out's lowest row edge
# The grid script draws a rail on that edge (pdn.tcl), which must keep its spacing
# to them. The S/5 square itself starts above it, since keepout_y0 is rounded down.
set blockage_y0 [expr {$keepout_y0 + $rail_width}]
odb::dbBlockage_create $block [dbu $keepout_x0] [dbu $blockage_y0] [dbu $core_x1] [dbu $core_y1]
set tech [ord::get_db_tech]
foreach layer_name $keepout_layers {
    odb::dbObstruction_create $block [$tech findLayer $layer_name] \
        [dbu $keepout_x0] [dbu $blockage_y0] [dbu $core_x1] [dbu $core_y1]
}

# Limit the signals to their routing layers
set_routing_layers -signal [join $signal_layers -]

# Replace the flops and build the power grid
source $flow_dir/scan_replace.tcl
source $flow_dir/pdn.tcl

# Record the outline for the checks
set summary [open $out_dir/floorplan.txt w]
puts $summary "rule $rule"
foreach name {pad_ring utilization macro_columns} { puts $summary [format "figure_%s %.2f" $name $figure($name)] }
puts $summary [format "core_side %.2f" $core_side]
puts $summary [format "die_side %.2f" $die_side]
puts $summary [format "cell_area %.1f" $cell_area]
puts $summary [format "scan_growth %.1f" $scan_growth]
puts $summary [format "starting_utilization %.4f" $start_utilization]
puts $summary [format "macro_area %.1f" $macro_area]
puts $summary [format "keepout %.2f %.2f %.2f %.2f" {*}$keepout]
close $summary

write_db $out_dir/$design_top.odb
write_def $out_dir/$design_top.def
write_verilog $out_dir/$design_top.v
puts "floorplan: written to $out_dir"
