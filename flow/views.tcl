# Hand-off views

source [file join [file dirname [info script]] settings.tcl]
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# Read the final layout with one corner's libraries
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $::env(LIBERTY) { read_liberty $lib }
read_db $::env(INPUT_DB)

if {[info exists ::env(CORNER)]} {
    # Time the functional mode at this corner alone
    # With several corners loaded, the fast model would take the slow corner's
    # clock-to-output, so each corner has a session of its own.
    set corner $::env(CORNER)
    foreach sdc $::env(SDC) { read_sdc $sdc }
    set_propagated_clock [all_clocks]

    # Read the sign-off run's parasitics of this corner
    # Its extraction takes the via resistance of the technology LEF and scales
    # the capacitance to the corner, which a fresh extraction here would not.
    read_spef $::env(SPEF)
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3

    # Write the timing model
    # The model drops exceptions with -to and -ignore_clock_latency, so the
    # bounded paths of irq, spi_cs_n and rst_n differ from flat timing.
    set start [clock seconds]
    write_timing_model -library_name ${design_top}_$corner -cell_name $design_top \
        $out_dir/${design_top}_$corner.lib
    puts "views: $corner timing model took [expr {[clock seconds] - $start}] s"
} else {
    # Write the abstract
    set start [clock seconds]
    write_abstract_lef $out_dir/$design_top.lef
    puts "views: abstract took [expr {[clock seconds] - $start}] s"

    # Write the netlists
    write_verilog $out_dir/$design_top.v
    write_verilog -include_pwr_gnd $out_dir/${design_top}_power.v

    # Write each mode's constraints with the built clock trees
    set_mode func
    foreach sdc $::env(FUNC_SDC) { read_sdc $sdc }
    set_propagated_clock [all_clocks]
    write_sdc $out_dir/${design_top}_func.sdc
    set_mode shift
    foreach sdc $::env(SHIFT_SDC) { read_sdc $sdc }
    set_propagated_clock [all_clocks]
    write_sdc $out_dir/${design_top}_shift.sdc
}
puts "views: written to $out_dir"
