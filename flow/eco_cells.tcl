# ECO: valid-sweep mask cells into the closed layout

set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
set block [ord::get_db_block]
set max_fanout 8

# Index the registers by their RTL name
# The database escapes brackets in names, and the scan chain files do not.
proc plain {name} {
    return [string map {"\\\[" "\[" "\\\]" "\]"} $name]
}

foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    set cut [string first {$_} $name]
    if {$cut > 0} { set register([string range $name 0 [expr {$cut - 1}]]) $inst }
}

proc register_inst {name} {
    if {![info exists ::register($name)]} { error "eco: no register $name in the closed design" }
    return $::register($name)
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "eco: [$inst getName]/$pin is unconnected" }
    return $net
}

proc input_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    return [expr {$loads + [llength [$net getBTerms]]}]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean_center {iterms} {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [center [$iterm getInst]] x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# Read the synthesized cells
# The netlist holds one module of cell instances with named pin connections.
set netlist [open $::env(ECO_CELLS)]
set text [read $netlist]
close $netlist
set cell_inputs {}
foreach {statement msb lsb port} [regexp -all -inline {\n\s*input\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;} $text] {
    if {$msb eq ""} {
        lappend cell_inputs $port
        continue
    }
    for {set bit $lsb} {$bit <= $msb} {incr bit} { lappend cell_inputs "$port\[$bit\]" }
    set input_width($port) [expr {$msb - $lsb + 1}]
}
if {![info exists input_width(write_bank)]} { error "eco: the cell netlist has no write_bank bus" }

# Count the banks of the closed design
# The SRAMs, the bank select and the valid bits must agree with the window that the
# cells were synthesized for, or the mask would read banks that do not exist.
set sram_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} { incr sram_count }
}
set write_bank_count [llength [array names register -glob {u_core.u_bank.write_bank\[*\]}]]
set bank_valid_count [llength [array names register -glob {u_core.u_bank.bank_valid\[*\]}]]
set banks $sram_count
if {![info exists ::env(SWEEPS)]} { error "eco: SWEEPS is not set" }
puts "eco: $sram_count SRAMs, $write_bank_count write_bank and $bank_valid_count bank_valid registers,\
    cells for $input_width(write_bank) banks, SWEEPS $::env(SWEEPS)"
foreach {what count} [list "write_bank registers" $write_bank_count "bank_valid registers" $bank_valid_count \
        "the write_bank width of the cells" $input_width(write_bank) SWEEPS $::env(SWEEPS)] {
    if {$count != $banks} { error "eco: $banks SRAMs in the closed design, against $count from $what" }
}

# Map the ports of the new cells onto the closed design
# Every input is a register output, apart from the data of the MISO register, whose
# frozen logic reads 0 at the new address and is kept.
set tap_table {
    entry_valid  u_core.u_bank.entry_valid
    rd_sample    u_core.u_rx.rd_data[32]
    rd_sweep     u_core.u_rx.rd_data[33]
    enable_read  u_core.u_bank.enable_read
    started      u_core.u_bank.started
    below_length u_core.u_bank.below_length
    core_ready   u_core.u_regfile.core_ready
    toggle_sync  u_core.u_regfile.u_toggle_sync.q
    toggle_seen  u_core.u_regfile.toggle_seen
    wr_clear     u_core.u_spi.wr_data[2]
    cs_n_sync    u_core.u_regfile.u_cs_sync.q
    cs_n_last    u_core.u_regfile.cs_n_last
}
foreach {port width register_name} [list \
    cell_count 11 u_core.u_bank.cell_count \
    write_bank $banks u_core.u_bank.write_bank \
    cfg_length 11 u_core.u_regfile.active_length \
    wr_addr    7  u_core.u_spi.wr_addr \
    rd_addr    7  u_core.u_spi.rd_addr \
    bit_count  5  u_core.u_spi.bit_count] {
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend tap_table "$port\[$bit\]" "$register_name\[$bit\]"
    }
}

# Check that every input of the cells has a tap
set tapped [dict keys $tap_table]
foreach port $cell_inputs {
    if {$port ni $tapped && $port ni {clk bank_rst_n core_rst_n miso_frozen}} { error "eco: no tap for the cell input $port" }
}
foreach port $tapped {
    if {$port ni $cell_inputs} { error "eco: the tap $port is no input of the cells" }
}

# Note the registers that synthesis stored inverted, for want of a set flop
set record [open $::env(REGISTERS)]
foreach line [split [read $record] \n] {
    if {[string match #* $line] || [llength [split $line \t]] < 5} { continue }
    lassign [split $line \t] source fate instance pin polarity
    if {$polarity eq "inverted"} { set inverted($source) 1 }
}
close $record

# Take an inverted register through a new inverter
set new_insts {}
set touched {}
set inverter_master [[ord::get_db] findMaster sg13g2_inv_1]
foreach {port register_name} $tap_table {
    set register_net [pin_net [register_inst $register_name] Q]
    if {![info exists inverted($register_name)]} {
        set port_net($port) $register_net
        continue
    }
    set inverter [odb::dbInst_create $block $inverter_master eco_mask_true_[llength $new_insts]]
    set port_net($port) [odb::dbNet_create $block eco_mask_true_net_[llength $new_insts]]
    [$inverter findITerm A] connect $register_net
    [$inverter findITerm Y] connect $port_net($port)
    dict set touched [$register_net getName] $register_net
    lappend new_insts $inverter
    puts "eco: $register_name is stored inverted"
}

set pass_register [register_inst u_core.u_bank.pass_c2]
set miso_register [register_inst u_core.u_spi.miso_bit]
set port_net(miso_frozen) [pin_net $miso_register D]

# Parse the cell instances
set cells {}
foreach {statement master name pins} [regexp -all -inline \
        {\n\s*(sg13g2_\w+)\s+(\\\S+|[\w$]+)\s*\(((?:\s*\.\w+\([^()]*\),?)+)\s*\);} $text] {
    set connections {}
    foreach {pair pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $pins] {
        lappend connections $pin [string trim [string trimleft [string trim $net] \\]]
    }
    lappend cells [list $master [string trimleft $name \\] $connections]
}
if {[regexp {\massign\M} $text]} { error "eco: the cell netlist has assignments, which this script does not read" }
set cell_count [regsub -all {\n\s*sg13g2_\w+\s} $text {} ignored]
if {$cell_count != [llength $cells]} { error "eco: read [llength $cells] of $cell_count cells" }
puts "eco: [llength $cells] cells to add"

# Name registers as the resynthesized chip does, other cells and nets with a prefix
proc eco_name {name} {
    set name [string map {"\[" "\\\[" "\]" "\\\]"} $name]
    foreach {pattern prefix} {valid_length* u_core.u_bank. bank_holds* u_core.u_bank. ev_masked* u_core.u_bank.
                              count_masked* u_core.u_regfile. snap_masked* u_core.u_regfile.} {
        if {[string match $pattern $name]} { return $prefix$name }
    }
    return eco_mask_$name
}

# Remove the filler cells, where the new cells go
remove_fillers

# Derate the routing capacity by layer, as the closed route stage does
# The west channel routes without overflow only at these shares, so they are set
# here rather than taken from whatever the database holds.
foreach {layers adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}

# Drop the closed chip's congestion markers and report, so that this route reports its own
set old_markers [[ord::get_db_block] findMarkerCategory "Global route"]
if {$old_markers ne "NULL"} { odb::dbMarkerCategory_destroy $old_markers }
file delete $out_dir/congestion.rpt
global_route -start_incremental

# Create the cells and their nets
set clock_ports {clk bank_rst_n core_rst_n}
foreach cell $cells {
    lassign $cell master_name name connections
    regsub {^sg13g2_dfrbpq_} $master_name sg13g2_sdfrbpq_ master_name
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "eco: no master $master_name" }
    set inst [odb::dbInst_create $block $master [eco_name $name]]
    if {$inst eq "NULL"} { error "eco: cannot create [eco_name $name]" }
    lappend new_insts $inst
    foreach {pin net_name} $connections {
        if {$net_name in $clock_ports} {
            lappend special_pins($net_name) [$inst findITerm $pin]
            continue
        }
        if {[info exists port_net($net_name)]} {
            set net $port_net($net_name)
        } elseif {$net_name in {cell_pass miso_next}} {
            set net [$block findNet eco_mask_$net_name]
            if {$net eq "NULL"} { set net [odb::dbNet_create $block eco_mask_$net_name] }
        } else {
            set net [$block findNet [eco_name $net_name]]
            if {$net eq "NULL"} { set net [odb::dbNet_create $block [eco_name $net_name]] }
        }
        [$inst findITerm $pin] connect $net
        dict set touched [$net getName] $net
    }
}

# Drive the pass register and the MISO register from the new cells
set old_pass_net [pin_net $pass_register D]
[$pass_register findITerm D] disconnect
[$pass_register findITerm D] connect [$block findNet eco_mask_cell_pass]
[$miso_register findITerm D] disconnect
[$miso_register findITerm D] connect [$block findNet eco_mask_miso_next]
foreach net [list $old_pass_net [$block findNet eco_mask_cell_pass] [$block findNet eco_mask_miso_next]] {
    dict set touched [$net getName] $net
}

# Take the bank valid bits out of their scan chains
# The next flop of the chain takes the scan input of the removed one, or, where
# the removed flop ends its chain, the chain's scan-out multiplexer does.
proc read_table {path} {
    set file [open $path]
    set lines [split [string trim [read $file]] \n]
    close $file
    return [lrange $lines 1 end]
}
foreach line [read_table $::env(SCAN_ORDER)] {
    lassign $line chain position flop
    lappend chain_order($chain) $flop
}
foreach line [read_table $::env(SCAN_MAP)] {
    set chain_row([lindex $line 0]) $line
}

set removed {}
for {set bank 0} {$bank < $banks} {incr bank} {
    set inst [register_inst "u_core.u_bank.bank_valid\[$bank\]"]
    set flop [plain [$inst getName]]
    set found 0
    foreach chain [array names chain_order] {
        set position [lsearch -exact $chain_order($chain) $flop]
        if {$position < 0} { continue }
        set found 1
        set scan_in [pin_net $inst SCD]
        if {$position == [llength $chain_order($chain)] - 1} {
            set next [$block findInst scan_out_mux_$chain]
            if {$next eq "NULL" || $position == 0} { error "eco: $flop ends chain $chain, and no flop or multiplexer takes over" }
            set next_pin A1
            puts "eco: $flop ends chain $chain, so its scan-out multiplexer takes the flop before it"
        } else {
            set next [$block findInst [lindex $chain_order($chain) [expr {$position + 1}]]]
            set next_pin SCD
        }
        set old_next_net [pin_net $next $next_pin]
        [$next findITerm $next_pin] disconnect
        [$next findITerm $next_pin] connect $scan_in
        set chain_order($chain) [lreplace $chain_order($chain) $position $position]
        dict set touched [$scan_in getName] $scan_in
        dict set touched [$old_next_net getName] $old_next_net
    }
    if {!$found} { error "eco: $flop is in no chain" }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK RESET}} { dict set touched [$net getName] $net }
    }
    lappend removed $flop
    odb::dbInst_destroy $inst
}

# Remove the logic that drives nothing now
# Only cells whose every output net lost its last load go, starting from the nets
# that the edits above left.
set queue [dict keys $touched]
set swept 0
while {[llength $queue] > 0} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [input_loads $net] > 0 || [$net getSigType] ne "SIGNAL"} { continue }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { continue }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![string match sg13g2_* [$master getName]] || [string match sg13g2_IOPad* [$master getName]] ||
            [string match sg13g2_slgcp* [$master getName]] || [$master isSequential]} { continue }
        set live 0
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [input_loads [$output getNet]] > 0} { set live 1 }
        }
        if {$live} { continue }
        foreach input [$inst getITerms] {
            set input_net [$input getNet]
            if {$input_net ne "NULL" && [$input isInputSignal] && [$input_net getSigType] eq "SIGNAL"} {
                lappend queue [$input_net getName]
                dict set touched [$input_net getName] $input_net
            }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
        incr swept
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
    }
}
puts "eco: removed $banks bank valid flops and $swept cells of their logic"

# Stop on a net that lost its driver but still has loads
dict for {name net} $touched {
    set drivers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers }
    }
    if {$drivers == 0 && [llength [$net getBTerms]] == 0} { error "eco: $name has loads but no driver" }
}

# Place the new cells near the logic they join
# Each cell moves to the mean of the pins on its nets, ten times over, then the
# legalizer finds sites for them while every other cell stays locked.
set core [$block getCoreArea]
foreach inst $new_insts {
    set spot([$inst getName]) [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}
for {set round 0} {$round < 10} {incr round} {
    foreach inst $new_insts {
        set sum_x 0.0
        set sum_y 0.0
        set pins 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} { continue }
                set other_name [$other_inst getName]
                if {[info exists spot($other_name)]} {
                    lassign $spot($other_name) x y
                } else {
                    lassign [center $other_inst] x y
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr pins
            }
        }
        if {$pins > 0} { set spot([$inst getName]) [list [expr {$sum_x / $pins}] [expr {$sum_y / $pins}]] }
    }
}
foreach inst $new_insts {
    lassign $spot([$inst getName]) x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# Join each new flop to the nearest net of its clock, reset and scan enable
# A net takes loads only up to the fanout limit, so the trees keep their shape.
proc root_net {net {cells buf|inv}} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp "^sg13g2_($cells)_" [[$driver getMaster] getName]]} { return $net }
        set net [pin_net $driver A]
    }
    error "eco: no root above [$net getName]"
}

proc driver_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [center [$iterm getInst]] }
    }
    error "eco: [$net getName] has no driver"
}

proc candidate_nets {reference pin {levels 1} {cells buf|inv}} {
    set root [root_net [pin_net $reference $pin] $cells]
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isSequential]} { continue }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { continue }
        set net [$iterm getNet]
        if {[dict exists $nets [$net getName]] || [root_net $net $cells] ne $root} { continue }
        set inverted 0
        for {set level 0} {$level < $levels} {incr level} {
            if {!$inverted && ![dict exists $nets [$net getName]]} {
                dict set nets [$net getName] [list $net {*}[driver_point $net] [input_loads $net]]
            }
            if {$net eq $root} { break }
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} { continue }
                if {[string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]} { set inverted [expr {!$inverted}] }
                set net [pin_net [$driver getInst] A]
            }
        }
    }
    return $nets
}

proc attach {iterm candidates_name} {
    upvar 1 $candidates_name candidates
    lassign [center [$iterm getInst]] x y
    set best ""
    dict for {name entry} $candidates {
        lassign $entry net net_x net_y loads
        if {$loads >= $::max_fanout} { continue }
        set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "eco: no net left for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    lassign [dict get $candidates $best] net net_x net_y loads
    $iterm connect $net
    dict set candidates $best [list $net $net_x $net_y [expr {$loads + 1}]]
    dict set ::touched [$net getName] $net
    return $best_distance
}

set bank_reset_nets [candidate_nets [register_inst u_core.u_bank.started] RESET_B 64]
set core_reset_nets [candidate_nets [register_inst u_core.u_regfile.count_flagged\[0\]] RESET_B 64]
set enable_nets [candidate_nets $pass_register SCE 64]
puts "eco: [dict size $bank_reset_nets] + [dict size $core_reset_nets] reset and [dict size $enable_nets] scan enable nets to join"

# Feed the clock, reset and scan enable pins of the new flops through buffers of their own
# The nets of those trees are full, so each buffer takes one load of the nearest net
# that has room and drives up to eight nearby flops.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set buffer_count 0
proc buffer_pins {pins candidates_name {master ""}} {
    if {$candidates_name ne ""} { upvar 1 $candidates_name candidates }
    global block buffer_master buffer_count new_insts touched
    if {$master eq ""} { set master $buffer_master }
    set groups {}
    while {[llength $pins] > 0} {
        set pins [lsort -command {apply {{a b} {
            lassign [center [$a getInst]] ax ay
            lassign [center [$b getInst]] bx by
            expr {$ax + $ay < $bx + $by ? -1 : ($ax + $ay > $bx + $by ? 1 : 0)}
        }}} $pins]
        lassign [center [[lindex $pins 0] getInst]] seed_x seed_y
        set pins [lsort -command [list apply {{x y a b} {
            lassign [center [$a getInst]] ax ay
            lassign [center [$b getInst]] bx by
            set da [expr {abs($ax - $x) + abs($ay - $y)}]
            set db [expr {abs($bx - $x) + abs($by - $y)}]
            expr {$da < $db ? -1 : ($da > $db ? 1 : 0)}
        }} $seed_x $seed_y] $pins]
        set group [lrange $pins 0 [expr {$::max_fanout - 1}]]
        set pins [lrange $pins $::max_fanout end]
        lappend groups $group
        set buffer [odb::dbInst_create $block $master eco_mask_tree_$buffer_count]
        set net [odb::dbNet_create $block eco_mask_tree_net_$buffer_count]
        incr buffer_count
        foreach iterm $group { $iterm connect $net }
        $buffer setLocation {*}[mean_center $group]
        $buffer setPlacementStatus PLACED
        set ::spot([$buffer getName]) [center $buffer]
        [$buffer findITerm X] connect $net
        if {$candidates_name ne ""} { attach [$buffer findITerm A] candidates }
        lappend new_insts $buffer
        dict set touched [$net getName] $net
    }
    return $groups
}
# Build the new clock branch beside that of cell_count, which feeds most of the new logic
# Latency differs by over 1 ns across the leaves of the tree, so the new flops take
# the same number of buffer stages from one net as the count: branch buffers on the
# net above the count's parent, then leaf buffers of eight flops each.
set anchor_leaf [pin_net [register_inst u_core.u_bank.cell_count\[0\]] CLK]
set anchor_driver [lindex [lmap iterm [$anchor_leaf getITerms] {
    if {[$iterm isOutputSignal]} { $iterm getInst } else { continue }
}] 0]
set parent_driver [lindex [lmap iterm [[pin_net $anchor_driver A] getITerms] {
    if {[$iterm isOutputSignal]} { $iterm getInst } else { continue }
}] 0]
set branch_net [pin_net $parent_driver A]
set branch_nets [dict create [$branch_net getName] [list $branch_net {*}[driver_point $branch_net] [input_loads $branch_net]]]
puts "eco: clock branches on [$branch_net getName], leaves of [[$anchor_driver getMaster] getName]"
set clock_groups [buffer_pins $special_pins(clk) "" [$anchor_driver getMaster]]
set leaf_inputs {}
foreach inst $new_insts {
    if {[string match eco_mask_tree_* [$inst getName]]} { lappend leaf_inputs [$inst findITerm A] }
}
buffer_pins $leaf_inputs branch_nets [$parent_driver getMaster]
buffer_pins $special_pins(bank_rst_n) bank_reset_nets
buffer_pins $special_pins(core_rst_n) core_reset_nets

# Insert the new flops into the core chains, each clock group as one run of the chain
# A run shares one clock buffer, so its inner links have no skew. It goes before the
# nearest rising-edge flop of a chain no longer than the shortest one plus a group.
set new_flops {}
foreach inst $new_insts {
    if {[[$inst getMaster] isSequential]} { lappend new_flops $inst }
}
set core_chains {}
foreach chain [lsort -integer [array names chain_row]] {
    if {[lindex $chain_row($chain) 1] eq "core"} { lappend core_chains $chain }
}
set targets {}
foreach chain $core_chains {
    foreach flop $chain_order($chain) {
        if {[regexp {\$_[A-Z]*DFFE?_P} $flop] && ![string match *sync* $flop]} {
            lappend targets [list $chain $flop]
        }
    }
}
foreach group $clock_groups {
    set run {}
    foreach iterm $group {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} { error "eco: [$inst getName] is no scan flop" }
        lappend enable_pins [$inst findITerm SCE]
        lassign [center $inst] x y
        lappend run [list [expr {$x + $y}] $inst]
    }
    set run [lmap entry [lsort -integer -index 0 $run] {lindex $entry 1}]
    lassign [mean_center $group] x y
    set shortest [tcl::mathfunc::min {*}[lmap chain $core_chains {llength $chain_order($chain)}]]
    set best ""
    foreach target $targets {
        lassign $target chain flop
        if {[llength $chain_order($chain)] > $shortest + $max_fanout} { continue }
        lassign [center [$block findInst $flop]] flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $target
            set best_distance $distance
        }
    }
    lassign $best chain flop
    set next [$block findInst $flop]
    set scan_in [pin_net $next SCD]
    [$next findITerm SCD] disconnect
    dict set touched [$scan_in getName] $scan_in
    set index [lsearch -exact $chain_order($chain) $flop]
    foreach inst $run {
        [$inst findITerm SCD] connect $scan_in
        set scan_in [pin_net $inst Q]
        set chain_order($chain) [linsert $chain_order($chain) $index [plain [$inst getName]]]
        incr index
    }
    [$next findITerm SCD] connect $scan_in
}
puts "eco: [llength $new_flops] new flops on the core chains"
buffer_pins $enable_pins enable_nets
puts "eco: $buffer_count buffers for the reset and scan enable pins"

# Split the nets that now exceed the fanout limit
# A buffer takes over the loads of the new cells, so the frozen loads keep their wires.
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [input_loads $net] <= $max_fanout} { continue }
    set moved {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [info exists spot([[$iterm getInst] getName])]} { lappend moved $iterm }
    }
    if {[llength $moved] == 0 || [llength $moved] > $max_fanout} {
        error "eco: cannot split $name, [input_loads $net] loads, [llength $moved] of them new"
    }

    # Hang the buffer on a copy of the signal behind a frozen buffer where this net is full
    set host $net
    set search [list $net]
    while {[input_loads $host] - ($host eq $net ? [llength $moved] : 0) + 1 > $max_fanout} {
        if {[llength $search] == 0} {
            # Move the frozen loads nearest to the new ones behind the buffer too
            set host $net
            set extra [expr {[input_loads $net] - [llength $moved] + 1 - $max_fanout}]
            lassign [mean_center $moved] mean_x mean_y
            set frozen {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [lsearch -exact $moved $iterm] < 0} {
                    lassign [center [$iterm getInst]] x y
                    lappend frozen [list [expr {abs($x - $mean_x) + abs($y - $mean_y)}] $iterm]
                }
            }
            foreach entry [lrange [lsort -integer -index 0 $frozen] 0 [expr {$extra - 1}]] {
                lappend moved [lindex $entry 1]
            }
            if {[llength $moved] > $max_fanout} { error "eco: cannot split $name, [llength $moved] loads to move" }
            break
        }
        set next [lindex $search 0]
        set search [lrange $search 1 end]
        foreach iterm [$next getITerms] {
            set copy [$iterm getInst]
            if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$copy getMaster] getName]] &&
                ![info exists spot([$copy getName])]} {
                set copy_net [pin_net $copy X]
                lappend search $copy_net
                if {[input_loads $copy_net] + 1 <= $max_fanout} { set host $copy_net }
            }
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master eco_mask_split_$buffer_count]
    set split [odb::dbNet_create $block eco_mask_split_net_$buffer_count]
    incr buffer_count
    set split_center [mean_center $moved]
    foreach iterm $moved { $iterm connect $split }
    [$buffer findITerm A] connect $host
    [$buffer findITerm X] connect $split
    dict set touched [$host getName] $host
    $buffer setLocation {*}$split_center
    $buffer setPlacementStatus PLACED
    lappend new_insts $buffer
    set spot([$buffer getName]) $split_center
    dict set touched [$split getName] $split
    puts "eco: split $name"
}


# Legalize the new cells while every other cell stays locked
# Each new cell keeps eight free sites on either side while it is legalized, so that
# the change spreads over the free sites around its nets. Without them, the cells
# packed a patch east of the upper west column to 89% density, and the global route
# overflowed by 22 tracks there. Seven to ten sites gave no overflow.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![info exists spot([$inst getName])]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set padded [get_cells [lmap inst $new_insts {$inst getName}]]
set_placement_padding -instances $padded -left 8 -right 8
detailed_placement -max_displacement {500 100}
improve_placement
set_placement_padding -instances $padded -left 0 -right 0
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# Write the chains as they now stand
set map [open $out_dir/scan_chains.txt w]
set order [open $out_dir/scan_order.txt w]
set map_file [open $::env(SCAN_MAP)]
puts $map [lindex [split [read $map_file] \n] 0]
close $map_file
puts $order "chain position flop"
foreach chain [lsort -integer [array names chain_row]] {
    set row $chain_row($chain)
    set flops $chain_order($chain)
    lset row 5 [llength $flops]
    lset row 7 [lindex $flops 0]
    lset row 8 [lindex $flops end]
    puts $map [join $row " "]
    set position 0
    foreach flop $flops {
        puts $order "$chain $position $flop"
        incr position
    }
}
close $map
close $order

# Route the changed nets again
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { continue }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt

# Stop on overflow, ahead of the detailed route
set new_markers [[ord::get_db_block] findMarkerCategory "Global route"]
set overflow_edges [expr {$new_markers eq "NULL" ? 0 : [$new_markers getMarkerCount]}]
set overflow_tracks 0
if {[file exists $out_dir/congestion.rpt]} {
    set report [open $out_dir/congestion.rpt]
    foreach {match tracks} [regexp -all -inline {congestion:(\d+)} [read $report]] { incr overflow_tracks $tracks }
    close $report
}
puts "eco: global route overflow of $overflow_tracks tracks on $overflow_edges gcell edges"
if {$overflow_edges > 0 || $overflow_tracks > 0 || [file exists $out_dir/congestion.rpt]} {
    error "eco: the global route overflows, see $out_dir/congestion.rpt"
}
global_connect

# List what changed
set list [open $out_dir/changes.txt w]
foreach name $removed { puts $list "removed $name" }
foreach inst $new_insts { puts $list "added [$inst getName] [[$inst getMaster] getName]" }
close $list
puts "eco: [llength $new_insts] cells added, [llength $removed] removed, [dict size $touched] nets rerouted"

write_db $out_dir/$design_top.odb
puts "eco: written to $out_dir"
