# Clock tree and timing repair

source [file join [file dirname [info script]] load.tcl]
set block [ord::get_db_block]

# Place the forwarded clock's inverter beside its pad, at the core edge
set pad_pin [[$block findInst u_pad_smp_clk_out.u_cell] findITerm c2p]
foreach iterm [[$pad_pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set forward_driver [$iterm getInst] }
}
set dbu [$block getDbUnitsPerMicron]
lassign [$pad_pin getAvgXY] - pin_x pin_y
foreach row [$block getRows] {
    set box [$row getBBox]
    if {$pin_y >= [$box yMin] && $pin_y < [$box yMax] && [$box xMax] > $pin_x - 100 * $dbu} {
        set forward_x [expr {double([$box xMax] - [[$forward_driver getMaster] getWidth]) / $dbu}]
        set forward_y [expr {double([$box yMin]) / $dbu}]
        set forward_orient [$row getOrient]
    }
}
place_inst -name [$forward_driver getName] -location [list $forward_x $forward_y] \
    -orientation $forward_orient -status FIRM
set_dont_touch [$forward_driver getName]
puts "cts: forwarded clock driver [$forward_driver getName] at ($forward_x, $forward_y)"

# Build the trees
# Liberty's fanout limit of 8 binds clock nets as well, so no cluster may be larger.
set start [clock seconds]
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.2
puts "cts: tree took [expr {[clock seconds] - $start}] s"
report_cts -out_file $out_dir/cts.txt
write_db $out_dir/tree.odb

# Read the constraints again, now with the tree's latency at the ports
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew -digits 3 > $out_dir/skew.txt
report_clock_latency -digits 3 >> $out_dir/skew.txt
report_stage tree

# Repair setup, then hold
# The SRAMs ask for up to 1.06 ns of input hold, so hold is kept 0.1 ns clear.
set start [clock seconds]
repair_timing -setup
repair_timing -hold -hold_margin 0.1
puts "cts: repair took [expr {[clock seconds] - $start}] s"

# Legalize the repairs
detailed_placement
check_placement
global_connect
estimate_parasitics -placement
report_stage cts
report_design_area

write_db $out_dir/$design_top.odb
write_def $out_dir/$design_top.def
puts "cts: written to $out_dir"
