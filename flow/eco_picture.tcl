# Picture of the ECO's cells

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(DEF_FILE)

# Highlight the cells that the change added, in the part of the core that holds them
set patterns {eco_mask_* eco_hold_* u_core.u_bank.valid_length* u_core.u_bank.bank_holds*
              u_core.u_bank.ev_masked* u_core.u_regfile.count_masked* u_core.u_regfile.snap_masked*}
set x_min ""
foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set added 0
    foreach pattern $patterns {
        if {[string match $pattern $name]} { set added 1 }
    }
    if {!$added} { continue }
    set box [$inst getBBox]
    if {$x_min eq ""} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_min y_min x_max y_max
    } else {
        set x_min [expr {min($x_min, [$box xMin])}]
        set y_min [expr {min($y_min, [$box yMin])}]
        set x_max [expr {max($x_max, [$box xMax])}]
        set y_max [expr {max($y_max, [$box yMax])}]
    }
    gui::highlight_inst [$inst getName] 0
}
if {$x_min eq ""} { error "eco_picture: no cell of the change in $::env(DEF_FILE)" }

# Draw the cells without wires, with a margin around the change
set units [[ord::get_db_block] getDbUnitsPerMicron]
set margin [expr {50 * $units}]
save_image -width 1000 -area [lmap value [list [expr {$x_min - $margin}] [expr {$y_min - $margin}] \
        [expr {$x_max + $margin}] [expr {$y_max + $margin}]] {expr {double($value) / $units}}] \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    $::env(IMAGE_FILE)
