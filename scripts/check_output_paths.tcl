# Output bus timing paths

source [file join [file dirname [info script]] .. flow settings.tcl]

set def_file $::env(DEF)

# Read the placed design
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_def $def_file
foreach sdc $::env(SDC) {
    read_sdc $sdc
}

# Check each output of the sample bus for a setup and a hold path from smp_clk to smp_clk_out
set ports [get_ports {smp_out_i[*] smp_out_q[*] smp_out_valid smp_out_sweep}]
set checked 0
set failures 0
foreach port $ports {
    set name [get_full_name $port]
    foreach delay_kind {max min} {
        set paths [find_timing_paths -to $port -path_delay $delay_kind -group_path_count 1]
        if {[llength $paths] == 0} {
            puts "FAIL $name: no $delay_kind path"
            incr failures
            continue
        }
        set path [lindex $paths 0]
        set launch [get_full_name [get_property $path startpoint_clock]]
        set capture [get_full_name [get_property $path endpoint_clock]]
        set slack [get_property $path slack]
        if {$launch ne "smp_clk" || $capture ne "smp_clk_out"} {
            puts "FAIL $name: $delay_kind path from $launch to $capture"
            incr failures
            continue
        }
        puts [format "ok   %-18s %s slack %8.3f ns, %s to %s" $name $delay_kind $slack $launch $capture]
    }
    incr checked
}

# Fail on an empty port list as on a missing path
if {$checked != 34} {
    puts "FAIL expected 34 sample output ports, found $checked"
    incr failures
}
if {$failures > 0} {
    puts "output paths: $failures failures"
    exit 1
}
puts "output paths: $checked ports with setup and hold paths"
exit 0
