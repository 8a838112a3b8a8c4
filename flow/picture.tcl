# Layout picture

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(DEF_FILE)

# Draw the cells without the supply grid over them
save_image -width 1000 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(IMAGE_FILE)
