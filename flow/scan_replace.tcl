# Scan flop replacement

# The flow's scan_replace is unreliable on this kit, so each flop is rebuilt as
# its scan twin here. Chains are stitched after a first placement, so every SCD
# is held low by a tie cell that serves a few neighbours by name until then.

set block [ord::get_db_block]
set db [ord::get_db]
array set twin $scan_twins

# Find the core side of the scan_en pad
set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL"} { error "scan: no port scan_en" }
set scan_en_net ""
foreach iterm [[$scan_port getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isPad]} {
        set scan_en_net [[$inst findITerm p2c] getNet]
    }
}
if {$scan_en_net eq "" || $scan_en_net eq "NULL"} { error "scan: scan_en has no input pad" }
puts "scan: scan enable net [$scan_en_net getName]"

# Collect the flops in name order
set flops {}
foreach inst [$block getInsts] {
    if {[info exists twin([[$inst getMaster] getName])]} { lappend flops [list [$inst getName] $inst] }
}
set flops [lsort -index 0 $flops]
puts "scan: [llength $flops] flops to replace"

set tie_master [$db findMaster $scan_tie_master]
set tie_pin [[lindex [$tie_master getMTerms] 0] getName]
foreach mterm [$tie_master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} { set tie_pin [$mterm getName] }
}

set replaced 0
set tie_net ""
foreach entry $flops {
    lassign $entry name inst
    set scan_master [$db findMaster $twin([[$inst getMaster] getName])]

    # Note the connections, then rebuild the cell under its own name
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections { [$inst findITerm $pin] connect $net }
    if {[[$inst findITerm CLK] getNet] eq "NULL"} { error "scan: $name lost its clock" }
    [$inst findITerm SCE] connect $scan_en_net

    # Tie the scan input low
    if {$replaced % $scan_tie_fanout == 0} {
        set tie_index [expr {$replaced / $scan_tie_fanout}]
        set tie_net [odb::dbNet_create $block "scan_tie_net_$tie_index"]
        set tie [odb::dbInst_create $block $tie_master "scan_tie_$tie_index"]
        [$tie findITerm $tie_pin] connect $tie_net
    }
    [$inst findITerm SCD] connect $tie_net
    incr replaced
}
puts "scan: $replaced flops replaced, [expr {($replaced + $scan_tie_fanout - 1) / $scan_tie_fanout}] tie cells"

# Report what is left
set plain 0
set gates 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[info exists twin($name)]} { incr plain }
    if {$name eq $clock_gate_master} { incr gates }
}
puts "scan: $plain plain flops left, $gates clock gates"
if {$plain > 0} { error "scan: $plain flops have no scan twin" }
