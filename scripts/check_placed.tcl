# Placed design checks

source [file join [file dirname [info script]] .. flow settings.tcl]

set def_file $::env(DEF)
set failures 0

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

# Read the placed design
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_def $def_file
set block [ord::get_db_block]

# Check the mode's constraints: every name matches, every endpoint is timed
set mode $::env(MODE)
sta::redirect_string_begin
foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
}
set messages [sta::redirect_string_end]
set unmatched 0
foreach line [split $messages "\n"] {
    if {[string trim $line] eq ""} {
        continue
    }
    if {[regexp {not found|no valid objects} $line]} {
        fail "$mode: constraint matches nothing: $line"
        incr unmatched
    } else {
        fail "$mode: unexpected message while reading the constraints: $line"
    }
}

# Skip a generated clock's own output port, which is a clock source and not an endpoint
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set report [sta::redirect_string_end]
set endpoints 0
set listing 0
foreach line [split $report "\n"] {
    if {[regexp {^Warning: There (is|are) (\d+) unconstrained endpoint} $line]} {
        set listing 1
        continue
    }
    set name [string trim $line]
    if {$name eq ""} {
        continue
    }
    if {!$listing} {
        fail "$mode: unparsed line from check_setup: $line"
        continue
    }
    if {[lsearch -exact $clock_ports $name] >= 0} {
        continue
    }
    fail "$mode: unconstrained endpoint $name"
    incr endpoints
}
puts [format "placed: %s constraints read, %d unmatched names, %d unconstrained endpoints" $mode $unmatched $endpoints]

# Check the macros: placed and fixed, inside the core, on the grid, turned, apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    set origin [$inst getOrigin]
    if {[lindex $origin 0] % $grid != 0 || [lindex $origin 1] % $grid != 0} {
        fail "macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R90 R270 MX90 MY90}} {
        fail "macro $name is not turned ([$inst getOrient])"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}
set expected_macros [expr {2 * [llength $macro_column_slots]}]
if {[llength $macros] != $expected_macros} {
    fail "expected $expected_macros macros, found [llength $macros]"
}
puts "placed: [llength $macros] macros checked"

# Check that every supply pin of every instance is on a supply net
set supply_pins 0
foreach inst [$block getInsts] {
    foreach mterm [[$inst getMaster] getMTerms] {
        set kind [$mterm getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        incr supply_pins
        set net [[$inst getITerm $mterm] getNet]
        if {$net eq "NULL"} {
            fail "supply pin [$inst getName]/[$mterm getName] is unconnected"
        } elseif {[$net getSigType] ne $kind} {
            fail "supply pin [$inst getName]/[$mterm getName] is on [$net getName], a [$net getSigType] net"
        }
    }
}
puts "placed: $supply_pins supply pins checked"

if {$failures > 0} {
    puts "placed: $failures failures"
    exit 1
}
puts "placed: all checks passed"
exit 0
