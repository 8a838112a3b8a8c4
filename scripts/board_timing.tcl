# Board timing at the pins

source [file join [file dirname [info script]] .. flow settings.tcl]

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "no corner"}]
set signoff_dir [expr {[info exists ::env(SIGNOFF_OUT)] ? $::env(SIGNOFF_OUT) : "build/signoff/whole"}]

# I/O and SRAM views of each corner
# The kit has the SRAM's fast view at -55 C only, so the fast corner reads that one.
set corner_views {
    slow_1p08V_125C {sg13g2_io_slow_1p08V_3p0V_125C RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C}
    typ_1p20V_25C {sg13g2_io_typ_1p2V_3p3V_25C RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C}
    fast_1p32V_m40C {sg13g2_io_fast_1p32V_3p6V_m40C RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C}
}

set sample_inputs {smp_in_i[*] smp_in_q[*] smp_in_valid smp_in_sweep}
set sample_outputs {smp_out_i[*] smp_out_q[*] smp_out_valid smp_out_sweep}
set sample_pins 34

proc note {message} {
    puts "board_timing: $::corner: $message"
}

proc ns {seconds} {
    format %.4f [expr {$seconds * 1e9}]
}

proc name {object} {
    get_full_name $object
}

proc clock_name {clock} {
    expr {$clock in {{} NULL} ? "no clock" : [get_full_name $clock]}
}

# Read the launch and capture edges and the external delay off the path report
proc path_edges {end} {
    sta::redirect_string_begin
    sta::report_path_end $end
    set text [sta::redirect_string_end]
    set edges {}
    set external ""
    foreach line [split $text "\n"] {
        if {[regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+clock (\S+) \((rise|fall) edge\)} $line -> time clock edge]} {
            # The report names a clock seen through an inverter with a prime and the inverted edge
            if {[string index $clock end] eq "'"} {
                set clock [string range $clock 0 end-1]
                set edge [dict get {rise fall fall rise} $edge]
            }
            lappend edges [list $clock $edge $time]
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+(?:[v^]\s+)?(?:input|output) external delay} $line -> delay]} {
            set external $delay
        }
    }
    if {[llength $edges] != 2} {
        error "cannot read the clock edges of the path to [name [$end pin]]:\n$text"
    }
    return [list {*}$edges $external]
}

# Pick the worst of the ends, each checked for its role and clocks
proc worst_end {ends role launch capture what} {
    set worst ""
    foreach end $ends {
        set from_clock [clock_name [get_property $end startpoint_clock]]
        set to_clock [clock_name [get_property $end endpoint_clock]]
        if {[$end check_role] ne $role || $from_clock ne $launch || $to_clock ne $capture} {
            error "$what: a path is timed as [$end check_role] from $from_clock to $to_clock,\
                not as $role from $launch to $capture"
        }
        if {$worst eq "" || [$end slack] < [$worst slack]} {
            set worst $end
        }
    }
    if {$worst eq ""} {
        error "$what: no $role path from $launch to $capture"
    }
    return $worst
}

proc write_row {channel pin check value slack end} {
    puts $channel [join [list $::corner $pin $check [format %.4f $value] $slack \
        [name [get_property $end startpoint]] [name [get_property $end endpoint]]] ,]
}

if {[catch {
    foreach variable {CORNER OUT_DIR SDC PDK_ROOT} {
        if {![info exists ::env($variable)]} {
            error "$variable is not set"
        }
    }
    set out_dir $::env(OUT_DIR)
    set io_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
    if {![dict exists $corner_views $corner]} {
        error "unknown corner $corner, not one of [dict keys $corner_views]"
    }
    lassign [dict get $corner_views $corner] io_view sram_view
    set netlist $signoff_dir/layout/final.v
    set parasitics $signoff_dir/parasitics/$corner.spef
    set libs [list $platform_dir/lib/sg13g2_stdcell_$corner.lib $io_lib_dir/$io_view.lib \
        $platform_dir/lib/$sram_view.lib]
    foreach file [concat $netlist $parasitics $libs $::env(SDC)] {
        if {![file readable $file]} {
            error "missing input $file"
        }
    }

    # Read the signed-off netlist and this corner's views
    note "reading $netlist"
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    foreach lib $libs {
        read_liberty $lib
    }
    read_verilog $netlist
    link_design $design_top

    # Check that every cell but the bond pads has a timing view
    set unviewed {}
    foreach cell [get_cells *] {
        if {[$cell liberty_cell] eq "NULL"} {
            dict incr unviewed [get_property $cell ref_name]
        }
    }
    dict unset unviewed $bondpad_master
    if {[dict size $unviewed] > 0} {
        error "cells without a timing view: [dict keys $unviewed]"
    }

    # Constrain as the functional mode
    foreach sdc $::env(SDC) {
        read_sdc $sdc
    }
    set_operating_conditions -analysis_type on_chip_variation
    set_propagated_clock [all_clocks]
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05
    set_cmd_units -time ns -capacitance pF
    set_load 10.0 [all_outputs]

    note "reading $parasitics"
    read_spef $parasitics

    # Check that only the nets from the pads to the ports lack parasitics
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]
    set counts [regexp -all -inline {Found (\d+) (?:partially )?unannotated drivers} $report]
    if {[llength $counts] != 4} {
        error "cannot read the parasitic annotation report:\n$report"
    }
    if {[lindex $counts 3] != 0} {
        error "[lindex $counts 3] drivers are partially annotated"
    }
    set bare 0
    foreach line [split $report "\n"] {
        set pin [string trim $line]
        if {$pin eq "" || [string match "Found *" $pin]} {
            continue
        }
        set object [get_pins -quiet $pin]
        if {$object eq ""} {
            set object [get_ports -quiet $pin]
        }
        if {$object eq ""} {
            error "unparsed line in the parasitic annotation report: $line"
        }
        set on_port [expr {[get_ports -quiet $pin] ne ""}]
        if {!$on_port && ![string match sg13g2_IOPad* [get_property [get_cells -of_objects $object] ref_name]]} {
            error "driver $pin has no parasitics"
        }
        incr bare
    }
    if {$bare != [lindex $counts 1]} {
        error "the parasitic annotation report lists $bare of [lindex $counts 1] unannotated drivers"
    }
    note "parasitics on every net but the $bare pad-to-port nets"

    sta::set_report_path_digits 6
    set file $out_dir/$corner.csv
    file mkdir $out_dir
    set channel [open $file.new w]
    puts $channel "# corner $corner"
    puts $channel "# netlist $netlist [lindex [exec sha256sum $netlist] 0]"
    puts $channel "# parasitics $parasitics [lindex [exec sha256sum $parasitics] 0]"
    puts $channel "corner,pin,check,value_ns,slack_ns,startpoint,endpoint"

    # Time the setup and hold that the chip needs at each input pin
    set ports [get_ports $sample_inputs]
    if {[llength $ports] != $sample_pins} {
        error "expected $sample_pins sample inputs, found [llength $ports]"
    }
    foreach port $ports {
        set pin [name $port]
        foreach {delay role} {max setup min hold} {
            set ends [find_timing_paths -from $port -path_delay $delay -group_path_count 10 -endpoint_path_count 1]
            set end [worst_end $ends $role smp_clk smp_clk $pin]
            lassign [path_edges $end] launch capture external
            if {$external eq ""} {
                error "$pin: the $role path has no input delay"
            }
            set slack [ns [$end slack]]
            set arrival [expr {[lindex $launch 2] + $external}]
            if {$role eq "setup"} {
                set window [expr {[lindex $capture 2] - $arrival}]
            } else {
                set window [expr {$arrival - [lindex $capture 2]}]
            }
            write_row $channel $pin input_$role [expr {$window - $slack}] $slack $end
        }
    }
    note "[llength $ports] sample inputs timed"

    # Time the setup and hold that the FPGA gets at each output pin
    set ports [get_ports $sample_outputs]
    if {[llength $ports] != $sample_pins} {
        error "expected $sample_pins sample outputs, found [llength $ports]"
    }
    foreach port $ports {
        set pin [name $port]
        foreach {delay role} {max setup min hold} {
            set ends [find_timing_paths -to $port -path_delay $delay -group_path_count 10 -endpoint_path_count 1]
            set end [worst_end $ends "output $role" smp_clk smp_clk_out $pin]
            set slack [ns [$end slack]]
            write_row $channel $pin output_$role [expr {$slack + [ns [$end margin]]}] $slack $end
        }
    }
    note "[llength $ports] sample outputs timed"

    # Time MISO from the falling edge of spi_sck for each startpoint
    # Keep figures rather than path ends across searches, because a new search frees the ends of the last one.
    set miso [get_ports spi_miso]
    set worst {}
    foreach from [list [all_registers -clock_pins] [all_inputs]] {
        foreach end [find_timing_paths -from $from -to $miso -path_delay max -group_path_count 100 -endpoint_path_count 100] {
            set start [name [get_property $end startpoint]]
            set slack [ns [$end slack]]
            if {[dict exists $worst $start] && [lindex [dict get $worst $start] 1] <= $slack} {
                continue
            }
            worst_end [list $end] "output setup" spi_sck spi_sck spi_miso
            lassign [path_edges $end] launch capture external
            if {[lindex $launch 1] ne "fall"} {
                error "spi_miso: the path from $start is launched on the [lindex $launch 1] edge of spi_sck"
            }
            set window [expr {[lindex $capture 2] - [lindex $launch 2] - [ns [$end margin]]}]
            dict set worst $start [list [expr {$window - $slack}] $slack [name [get_property $end endpoint]]]
        }
    }
    set registers 0
    dict for {start figures} $worst {
        lassign $figures value slack endpoint
        puts $channel [join [list $corner spi_miso miso_valid [format %.4f $value] $slack $start $endpoint] ,]
        if {[get_ports -quiet $start] eq ""} {
            incr registers
        }
    }
    if {$registers == 0} {
        error "spi_miso: no path from a register"
    }
    note "spi_miso timed from [dict size $worst] startpoints"

    close $channel
    file rename -force $file.new $file
    note "wrote $file"
} message]} {
    puts "board_timing: $corner: ERROR $message"
    if {[info exists channel]} {
        close $channel
        file delete $file.new
    }
    exit 1
}
exit 0
