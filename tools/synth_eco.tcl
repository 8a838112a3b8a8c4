# Synthesis of the ECO cells

foreach word $argv {
    set pair [split $word =]
    set opt([lindex $pair 0]) [join [lrange $pair 1 end] =]
}
foreach key {top file out platform sweeps} {
    if {![info exists opt($key)]} { error "synth_eco.tcl: missing $key=" }
}
set lib_dir $opt(platform)/lib
file mkdir $opt(out)
set_thread_count [expr {[info exists opt(threads)] ? $opt(threads) : 4}]

# Same libraries and cell choice as the chip
read_liberty $lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef $opt(platform)/lef/sg13g2_tech.lef
set_dont_use {sg13g2_IOPad* sg13g2_sdf* sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

puts "synth_eco: $opt(top) at SWEEPS=$opt(sweeps)"
read_rtl -top $opt(top) -parameter SWEEPS=$opt(sweeps) $opt(file)
link_design

# Map for half the core period
# The change reads registers whose clocks arrive up to 0.8 ns later than those of its
# own flops, and its cells lie farther apart than synthesis estimates.
create_clock -name core_clk -period 4.35 [get_ports clk]
synthesize

report_results > $opt(out)/results.txt
report_cell_usage -flat > $opt(out)/cell_usage.txt
write_netlist $opt(out)/$opt(top).v
