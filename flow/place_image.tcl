set tech_setup build/tech/tech.tcl
if {[info exists ::env(LAYOUT_TECH)]} {
    set tech_setup $::env(LAYOUT_TECH)
}
source $tech_setup

set layout_dir build/layout
if {[info exists ::env(LAYOUT_DIR)]} {
    set layout_dir $::env(LAYOUT_DIR)
}

read_lef $TECH_LEF
foreach lef [concat $CELL_LEFS $MACRO_LEFS] {
    read_lef $lef
}
read_def $layout_dir/4_place.def

save_image -width 1600 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $layout_dir/place.png
