# Fill cells

set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

# Fill the rows
# Decap cells break the kit's rule M1.b, so the rows take plain fill only.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# Save the final design
write_db $out_dir/$design_top.odb
write_def $out_dir/$design_top.def
write_verilog $out_dir/$design_top.v
puts "finish: written to $out_dir"
