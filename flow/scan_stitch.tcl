# Scan chain stitching

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# Read the placed design
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_db $::env(PLACE_DB)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
global flop_group flop_edge flop_x flop_y flop_inst open_q_count

if {[$block findInst scan_out_mux_0] ne "NULL"} { error "scan: $::env(PLACE_DB) is stitched already" }

# Name an object without the escapes of the database
proc plain_name {object} { return [string map {\\ {}} [$object getName]] }

# Find a port's pad and the pad's pin on the core side
proc pad_pin {port pin} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} { error "scan: no port $port" }
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isPad] && [$inst findITerm $pin] ne "NULL"} {
            return [list $inst [$inst findITerm $pin]]
        }
    }
    error "scan: port $port has no pad with pin $pin"
}

proc pad_center {port pin} {
    set box [[lindex [pad_pin $port $pin] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the pin that drives a net
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Follow a net back through buffers, inverters and clock gates to its port
proc net_source {net} {
    set inverted 0
    while 1 {
        set iterm [driver $net]
        if {$iterm eq ""} { error "scan: net [$net getName] has no driver" }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isPad]} {
            set bterm [lindex [[[$inst findITerm pad] getNet] getBTerms] 0]
            return [list [$bterm getName] $inverted]
        }
        switch -glob [$master getName] {
            sg13g2_inv_* { set inverted [expr {!$inverted}]; set pin A }
            sg13g2_buf_* { set pin A }
            sg13g2_slgcp_* { set pin CLK }
            default { error "scan: net [$net getName] comes from [$master getName] [plain_name $inst]" }
        }
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} { error "scan: [plain_name $inst] has no input" }
    }
}

# List the flop pins that a net reaches through buffers
proc net_flops {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { continue }
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend found {*}[net_flops [[$inst findITerm X] getNet]]
        } elseif {[info exists ::flop_group([plain_name $inst])]} {
            lappend found [list [plain_name $inst] [[$iterm getMTerm] getName]]
        }
    }
    return $found
}

# Sort the flops into domain groups by their clock
# Both smp_clk groups hang on one net until the clock tree is built, so the
# receiver's flops are told from the transmitter's by name.
set group_table {
    input  smp_clk  u_core.u_rx.*
    output smp_clk  u_core.u_tx.*
    spi    spi_sck  *
    core   core_clk *
}
set scan_masters {}
foreach {plain scan} $scan_twins { lappend scan_masters $scan }

set flop_count 0
set falling_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} { continue }
    set name [plain_name $inst]
    lassign [net_source [[$inst findITerm CLK] getNet]] clock inverted
    set group ""
    foreach {candidate table_clock pattern} $group_table {
        if {$clock eq $table_clock && [string match $pattern $name]} {
            set group $candidate
            break
        }
    }
    if {$group eq ""} { error "scan: $name is clocked by $clock but belongs to no group" }
    if {[net_source [[$inst findITerm SCE] getNet]] ne {scan_en 0}} {
        error "scan: SCE of $name does not come from scan_en"
    }
    set box [$inst getBBox]
    set flop_group($name) $group
    set flop_edge($name) [expr {$inverted ? "fall" : "rise"}]
    set flop_x($name) [expr {([$box xMin] + [$box xMax]) / 2}]
    set flop_y($name) [expr {([$box yMin] + [$box yMax]) / 2}]
    set flop_inst($name) $inst
    incr flop_count
    if {$inverted} { incr falling_count }
}
puts "scan: $flop_count flops, $falling_count of them on an inverted clock"

# Check the clock gates
set gate_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_master} { continue }
    if {[net_source [[$inst findITerm SCE] getNet]] ne {scan_en 0}} {
        error "scan: SCE of clock gate [plain_name $inst] does not come from scan_en"
    }
    incr gate_count
}
puts "scan: $gate_count clock gates, each opened by scan_en"

# Pair each synchronizer's first stage with the flop that it feeds
# The pair stays together in its chain, so the first stage feeds the second
# stage and nothing else, and no chain ends on a first stage.
foreach name [array names flop_group] { set may_end($name) 1 }
set pair_count 0
foreach name [lsort [array names flop_group]] {
    if {![regexp {\.stage1(\[[0-9]+\])?(\$.*)?$} $name]} { continue }
    set loads [net_flops [[$flop_inst($name) findITerm Q] getNet]]
    if {[llength $loads] != 1 || [lindex $loads 0 1] ne "D"} {
        error "scan: first stage $name feeds [llength $loads] flop pins: $loads"
    }
    set second [lindex $loads 0 0]
    if {$flop_group($second) ne $flop_group($name) || $flop_edge($second) ne $flop_edge($name)} {
        error "scan: $name and $second are in different groups"
    }
    set follower($name) $second
    set paired($second) 1
    set may_end($name) 0
    set may_end($second) 0
    incr pair_count
}
puts "scan: $pair_count synchronizer first stages paired with their second stage"

# Keep flops fed straight from another group off the chain ends too
set crossing_count 0
foreach name [array names flop_group] {
    set d_net [[$flop_inst($name) findITerm D] getNet]
    if {$d_net eq "NULL" || !$may_end($name)} { continue }
    set iterm [driver $d_net]
    while {$iterm ne "" && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set iterm [driver [[[$iterm getInst] findITerm A] getNet]]
    }
    if {$iterm eq ""} { continue }
    set source [plain_name [$iterm getInst]]
    if {[info exists flop_group($source)] && $flop_group($source) ne $flop_group($name)} {
        set may_end($name) 0
        incr crossing_count
    }
}
puts "scan: $crossing_count more flops take data straight from another group"

# Build the units that the chains are cut from
foreach name [lsort [array names flop_group]] {
    if {[info exists paired($name)]} { continue }
    set unit [list $name]
    if {[info exists follower($name)]} { lappend unit $follower($name) }
    lappend units($flop_group($name),$flop_edge($name)) $unit
    incr group_size($flop_group($name)) [llength $unit]
}

# Order units along a Hilbert curve over the group's area
# The curve keeps neighbours together at every scale, so the flops of the bank
# channels and of the pad rows are not joined across the die as rows would be.
proc hilbert_order {units x0 y0 side} {
    set order 10
    set cells [expr {1 << $order}]
    set keyed {}
    foreach unit $units {
        set name [lindex $unit 0]
        set x [expr {min($cells - 1, int(($::flop_x($name) - $x0) * $cells / $side))}]
        set y [expr {min($cells - 1, int(($::flop_y($name) - $y0) * $cells / $side))}]
        set index 0
        for {set step [expr {$cells >> 1}]} {$step > 0} {set step [expr {$step >> 1}]} {
            set right [expr {($x & $step) > 0}]
            set upper [expr {($y & $step) > 0}]
            incr index [expr {$step * $step * ((3 * $right) ^ $upper)}]
            if {!$upper} {
                if {$right} {
                    set x [expr {$cells - 1 - $x}]
                    set y [expr {$cells - 1 - $y}]
                }
                lassign [list $y $x] x y
            }
        }
        lappend keyed [list $index $unit]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 $keyed] { lappend ordered [lindex $entry 1] }
    return $ordered
}

# List the scan pins
set scan_inputs {}
set scan_outputs {}
foreach bus {i q} {
    for {set bit 0} {$bit < 16} {incr bit} {
        lappend scan_inputs "smp_in_${bus}\[$bit\]"
        lappend scan_outputs "smp_out_${bus}\[$bit\]"
    }
}
lappend scan_inputs smp_in_valid smp_in_sweep
lappend scan_outputs smp_out_valid smp_out_sweep

# Share the chains among the groups
# The groups shift at the same time, so each chain goes to the group whose
# chains are longest at that point.
set groups {}
foreach {group clock pattern} $group_table {
    if {[info exists group_size($group)]} {
        lappend groups $group
        set group_clock($group) $clock
        set group_chains($group) 1
    }
}
set chain_limit [llength $scan_inputs]
if {[llength $groups] > $chain_limit} { error "scan: [llength $groups] groups for $chain_limit chains" }
for {set used [llength $groups]} {$used < $chain_limit} {incr used} {
    set widest ""
    foreach group $groups {
        if {$group_chains($group) >= $group_size($group)} { continue }
        set longest [expr {($group_size($group) + $group_chains($group) - 1) / $group_chains($group)}]
        if {$widest eq "" || $longest > $widest_length} {
            set widest $group
            set widest_length $longest
        }
    }
    if {$widest eq ""} { break }
    incr group_chains($widest)
}

# Cut each group's curve into chains of even length
# Falling-edge flops come first, so each one heads its chain or follows another
# falling-edge flop, and no lockup latch is needed.
set row_height_dbu [expr {round($row_height * $dbu)}]
set chains {}
foreach group $groups {
    set x0 ""
    foreach name [array names flop_group] {
        if {$flop_group($name) ne $group} { continue }
        if {$x0 eq ""} {
            lassign [list $flop_x($name) $flop_y($name) $flop_x($name) $flop_y($name)] x0 y0 x1 y1
        }
        set x0 [expr {min($x0, $flop_x($name))}]
        set y0 [expr {min($y0, $flop_y($name))}]
        set x1 [expr {max($x1, $flop_x($name))}]
        set y1 [expr {max($y1, $flop_y($name))}]
    }
    set side [expr {max($x1 - $x0, $y1 - $y0) + 1}]
    set sequence {}
    foreach edge {fall rise} {
        if {[info exists units($group,$edge)]} {
            lappend sequence {*}[hilbert_order $units($group,$edge) $x0 $y0 $side]
        }
    }

    set count $group_chains($group)
    set chain {}
    set filled 0
    set index 0
    foreach unit $sequence {
        lappend chain $unit
        incr filled [llength $unit]
        if {$index < $count - 1 && $filled >= round(double($index + 1) * $group_size($group) / $count)} {
            lappend chains [list $group $chain]
            set chain {}
            incr index
        }
    }
    lappend chains [list $group $chain]
}

# Measure how far a flop lies from the nearest of some pads
proc nearest_pad {name ports pin} {
    set nearest ""
    foreach port $ports {
        lassign [pad_center $port $pin] pad_x pad_y
        set distance [expr {abs($pad_x - $::flop_x($name)) + abs($pad_y - $::flop_y($name))}]
        if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    return $nearest
}

# Turn each chain of rising-edge flops to start near the scan inputs and end near the outputs
set turned 0
set oriented {}
foreach entry $chains {
    lassign $entry group chain
    set head [lindex $chain 0 0]
    set tail [lindex $chain end end]
    if {$flop_edge($head) eq "rise"} {
        set forward [expr {[nearest_pad $head $scan_inputs p2c] + [nearest_pad $tail $scan_outputs c2p]}]
        set backward [expr {[nearest_pad $tail $scan_inputs p2c] + [nearest_pad $head $scan_outputs c2p]}]
        if {$backward < $forward} {
            set chain [lreverse $chain]
            incr turned
        }
    }
    lappend oriented [list $group $chain]
}
puts "scan: $turned chains turned to face their pins"

# End every chain on an ordinary flop
set moved 0
set stitched {}
foreach entry $oriented {
    lassign $entry group chain
    set last [lindex $chain end]
    if {[llength $last] > 1 || !$may_end([lindex $last 0])} {
        set edge $flop_edge([lindex $last 0])
        for {set position [expr {[llength $chain] - 2}]} {$position >= 0} {incr position -1} {
            set unit [lindex $chain $position]
            if {[llength $unit] == 1 && $may_end([lindex $unit 0]) && $flop_edge([lindex $unit 0]) eq $edge} { break }
        }
        if {$position < 0} { error "scan: a $group chain has no ordinary flop to end on" }
        set chain [lreplace $chain $position $position]
        lappend chain $unit
        incr moved
    }
    set flops {}
    foreach unit $chain { lappend flops {*}$unit }
    lappend stitched [list $group $flops]
}
puts "scan: $moved chain ends moved onto ordinary flops"

# Give each chain the nearest free scan pins
proc assign_ports {ports pin ends} {
    set pairs {}
    foreach port $ports {
        lassign [pad_center $port $pin] pad_x pad_y
        set index 0
        foreach name $ends {
            lappend pairs [list [expr {abs($pad_x - $::flop_x($name)) + abs($pad_y - $::flop_y($name))}] $index $port]
            incr index
        }
    }
    set taken {}
    foreach pair [lsort -integer -index 0 $pairs] {
        lassign $pair distance index port
        if {[info exists chosen($index)] || $port in $taken} { continue }
        set chosen($index) $port
        lappend taken $port
    }
    set result {}
    for {set index 0} {$index < [llength $ends]} {incr index} { lappend result $chosen($index) }
    return $result
}

set heads {}
set tails {}
foreach entry $stitched {
    lappend heads [lindex $entry 1 0]
    lappend tails [lindex $entry 1 end]
}
set chain_inputs [assign_ports $scan_inputs p2c $heads]
set chain_outputs [assign_ports $scan_outputs c2p $tails]

# Find the net of a flop's output, and give an open output one
proc q_net {name} {
    set iterm [$::flop_inst($name) findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_q_[incr ::open_q_count]"]
        $iterm connect $net
    }
    return $net
}

# Stitch the chains and write their map
set open_q_count 0
set test_mode_net [[lindex [pad_pin test_mode p2c] 1] getNet]
set mux_master [$db findMaster sg13g2_mux2_1]
set gate_master [$db findMaster sg13g2_and2_2]
set core_box [$block getCoreArea]
set margin [expr {2 * $row_height_dbu}]
set map [open $out_dir/scan_chains.txt w]
set order [open $out_dir/scan_order.txt w]
puts $map [format "%-5s %-6s %-8s %-14s %-15s %6s %7s %s %s" \
    chain group clock scan_in scan_out length falling first last]
puts $order "chain position flop"
set index 0
foreach entry $stitched scan_in $chain_inputs scan_out $chain_outputs {
    lassign $entry group flops

    # Gate the scan input with test_mode
    # In the application the sample pins then never reach a scan input, so no
    # path from them crosses into another clock's chain and no exception is needed.
    set in_net [odb::dbNet_create $block "scan_in_$index"]
    set gate [odb::dbInst_create $block $gate_master "scan_in_gate_$index"]
    [$gate findITerm A] connect [[lindex [pad_pin $scan_in p2c] 1] getNet]
    [$gate findITerm B] connect $test_mode_net
    [$gate findITerm X] connect $in_net
    lassign [pad_center $scan_in p2c] pad_x pad_y
    set gate_x [expr {min(max($pad_x, [$core_box xMin] + $margin), [$core_box xMax] - $margin - [$gate_master getWidth])}]
    set gate_y [expr {min(max($pad_y, [$core_box yMin] + $margin), [$core_box yMax] - $margin - [$gate_master getHeight])}]
    $gate setLocation $gate_x $gate_y
    $gate setPlacementStatus PLACED
    set net $in_net
    set position 0
    set falling 0
    foreach name $flops {
        set scd [$flop_inst($name) findITerm SCD]
        $scd disconnect
        $scd connect $net
        set net [q_net $name]
        if {$flop_edge($name) eq "fall"} { incr falling }
        puts $order "$index $position $name"
        incr position
    }

    # Put a multiplexer between the output register and the pad
    lassign [pad_pin $scan_out c2p] pad c2p
    set function_net [$c2p getNet]
    set out_net [odb::dbNet_create $block "scan_out_$index"]
    set mux [odb::dbInst_create $block $mux_master "scan_out_mux_$index"]
    $c2p disconnect
    [$mux findITerm A0] connect $function_net
    [$mux findITerm A1] connect $net
    [$mux findITerm S] connect $test_mode_net
    [$mux findITerm X] connect $out_net
    $c2p connect $out_net

    # Place it inside the core next to its pad
    lassign [pad_center $scan_out c2p] pad_x pad_y
    set mux_x [expr {min(max($pad_x, [$core_box xMin] + $margin), [$core_box xMax] - $margin - [$mux_master getWidth])}]
    set mux_y [expr {min(max($pad_y, [$core_box yMin] + $margin), [$core_box yMax] - $margin - [$mux_master getHeight])}]
    $mux setLocation $mux_x $mux_y
    $mux setPlacementStatus PLACED

    puts $map [format "%-5d %-6s %-8s %-14s %-15s %6d %7d %s %s" $index $group $group_clock($group) \
        $scan_in $scan_out [llength $flops] $falling [lindex $flops 0] [lindex $flops end]]
    incr index
}
close $map
close $order

# Remove the tie cells that held the scan inputs
set removed 0
foreach inst [$block getInsts] {
    if {![string match scan_tie_* [$inst getName]]} { continue }
    set tie_net "NULL"
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set tie_net [$iterm getNet] }
    }
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] > 1} { continue }
    odb::dbInst_destroy $inst
    if {$tie_net ne "NULL"} { odb::dbNet_destroy $tie_net }
    incr removed
}
puts "scan: $removed tie cells removed"
global_connect

# Report each group's chains and wire, from pad to pad
proc distance {x0 y0 x1 y1} { return [expr {abs($x0 - $x1) + abs($y0 - $y1)}] }
foreach group $groups {
    set lengths {}
    set wire 0
    set port_wire 0
    foreach entry $stitched scan_in $chain_inputs scan_out $chain_outputs {
        lassign $entry chain_group flops
        if {$chain_group ne $group} { continue }
        lappend lengths [llength $flops]
        for {set position 1} {$position < [llength $flops]} {incr position} {
            set from [lindex $flops $position-1]
            set to [lindex $flops $position]
            incr wire [distance $flop_x($from) $flop_y($from) $flop_x($to) $flop_y($to)]
        }
        set head [lindex $flops 0]
        set tail [lindex $flops end]
        incr port_wire [distance {*}[pad_center $scan_in p2c] $flop_x($head) $flop_y($head)]
        incr port_wire [distance {*}[pad_center $scan_out c2p] $flop_x($tail) $flop_y($tail)]
    }
    puts [format "scan: %-6s %-8s %5d flops, %2d chains of %d to %d, %.1f mm between flops, %.1f mm to the pads" \
        $group $group_clock($group) $group_size($group) [llength $lengths] [tcl::mathfunc::min {*}$lengths] \
        [tcl::mathfunc::max {*}$lengths] [expr {double($wire) / $dbu / 1000}] [expr {double($port_wire) / $dbu / 1000}]]
}
puts "scan: [llength $stitched] chains, map in $out_dir/scan_chains.txt"

write_db $out_dir/$design_top.odb
write_def $out_dir/$design_top.def
write_verilog $out_dir/$design_top.v
puts "scan: written to $out_dir"
