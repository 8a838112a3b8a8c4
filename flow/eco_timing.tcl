# ECO: setup and hold repair on the routed change

set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
set block [ord::get_db_block]
read_spef $::env(INPUT_SPEF)
report_stage eco_routed

# Note the pins of every net, to find the nets that the repair changes
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        set names {}
        foreach iterm [$net getITerms] {
            lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

set before [net_pins]
proc cell_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    }
    return $places
}
set places_before [cell_places]

# Pad the hold paths that the change left short
# These are mostly scan links between new and frozen flops, whose clocks arrive
# through different buffers. Every end under the margin whose path starts or ends
# at a new cell is padded, and so is every scan input under it, since the new clock
# branch loads nets that also clock frozen flops. A delay cell goes on a scan input,
# and the repair takes any other end.
set added {}
set changes [open $::env(ECO_CHANGES)]
foreach line [split [read $changes] \n] {
    if {[lindex $line 0] eq "added"} { dict set added [string map {\\ {}} [lindex $line 1]] 1 }
}
close $changes
proc is_added {pin} {
    return [dict exists $::added [file dirname [string map {\\ {}} [get_full_name $pin]]]]
}
proc is_new_cell {inst} {
    return [dict exists $::added [string map {\\ {}} [$inst getName]]]
}

# Keep cells or nets fixed for a repair, and free only those that were free before
proc keep_fixed {objects} {
    set held {}
    foreach object $objects {
        if {![$object isDoNotTouch]} {
            $object setDoNotTouch 1
            lappend held $object
        }
    }
    return $held
}
proc release_fixed {held} {
    foreach object $held { $object setDoNotTouch 0 }
}

# Derate the routing capacity by layer, as the closed route stage does
foreach {layers adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}

# Drop the earlier congestion markers and report, so that this route reports its own
set old_markers [[ord::get_db_block] findMarkerCategory "Global route"]
if {$old_markers ne "NULL"} { odb::dbMarkerCategory_destroy $old_markers }
file delete $out_dir/congestion.rpt
global_route -start_incremental

# Note the closed chip's cells, which the repair keeps as they are
# The repair may add buffers and size the new cells only. Sizing a frozen cell,
# such as a hold buffer of the closed chip into a wider delay cell, moves it.
set frozen_cells {}
foreach inst [$block getInsts] {
    if {![is_new_cell $inst]} { lappend frozen_cells $inst }
}

# Repair setup on the new logic alone
# The new cells stand at the mean of their pins, so a chain of them, such as the
# masked count's incrementer, can drive long wires from the smallest cells. The
# sign-off extraction gave that chain 0.56 ns more delay than this stage's
# parasitics, so the repair keeps a margin above it.
# Nets that join no new cell stay as they are too, so that the repair buffers
# only the new logic's own paths.
set frozen_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} { continue }
    set joins_new 0
    foreach iterm [$net getITerms] {
        if {[is_new_cell [$iterm getInst]]} { set joins_new 1 }
    }
    if {!$joins_new} { lappend frozen_nets $net }
}
set held [keep_fixed [concat $frozen_cells $frozen_nets]]
repair_timing -setup -setup_margin 0.8 -verbose
release_fixed $held
report_stage eco_setup

set hold_margin 0.05
set delay_count 0
for {set round 0} {$round < 3} {incr round} {
    set ends {}
    foreach corner $corners {
        foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $hold_margin \
                -group_path_count 1000 -endpoint_path_count 1] {
            set end [get_property $path endpoint]
            if {[get_property $path slack] < 0 || [string match */SCD [get_full_name $end]] ||
                [is_added $end] || [is_added [get_property $path startpoint]]} {
                dict set ends [get_full_name $end] 1
            }
        }
    }
    if {[dict size $ends] == 0} { break }
    set others 0
    foreach end [dict keys $ends] {
        if {![string match */SCD $end]} {
            incr others
            continue
        }
        insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $end] \
            -buffer_name eco_hold_$delay_count -net_name eco_hold_net_$delay_count
        incr delay_count
    }
    puts "eco: round $round, [dict size $ends] ends of the change under $hold_margin ns of hold, $others of them not scan inputs"
    if {$others > 0} {
        set held [keep_fixed $frozen_cells]
        repair_timing -hold -hold_margin $hold_margin -hold_missed_only -verbose
        release_fixed $held
    }
}
puts "eco: $delay_count delay cells on scan inputs"

# Legalize the new and resized cells while the closed chip's cells stay locked
proc place_new_cells {kept args} {
    set locked {}
    foreach inst $kept {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement {*}$args
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement
}
place_new_cells $frozen_cells -max_displacement {100 20}

# Route the nets whose pins changed, and every net of a cell that moved or changed size
set after [net_pins]
set moved {}
dict for {name place} [cell_places] {
    if {[dict exists $places_before $name] && [dict get $places_before $name] eq $place} { continue }
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set moved [$net getName] 1 }
    }
}
set changed 0
dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins && ![dict exists $moved $name]} { continue }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr changed
}
puts "eco: $changed nets changed by the repair"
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
detailed_route -output_drc $out_dir/drc.rpt -droute_end_iter 64 -verbose 1

# Repair the antennas of the new wires
set antennas [check_antennas -report_file $out_dir/antenna.rpt]
puts "eco: $antennas antenna violations"
if {$antennas > 0} {
    set routed_cells [$block getInsts]
    repair_antennas sg13g2_antennanp
    place_new_cells $routed_cells
    detailed_route -output_drc $out_dir/drc.rpt -droute_end_iter 64 -verbose 1
    set antennas [check_antennas -report_file $out_dir/antenna.rpt]
    puts "eco: $antennas antenna violations left"
}

# Save the repaired design, then time it extracted
global_connect
write_db $out_dir/$design_top.odb
write_def $out_dir/$design_top.def
puts "eco: written to $out_dir"
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$design_top.spef
read_spef $out_dir/$design_top.spef
report_stage eco_repaired
