set tech_setup build/tech/tech.tcl
if {[info exists ::env(LAYOUT_TECH)]} {
    set tech_setup $::env(LAYOUT_TECH)
}
source $tech_setup

set layout_dir build/layout
if {[info exists ::env(LAYOUT_DIR)]} {
    set layout_dir $::env(LAYOUT_DIR)
}

read_lef $::TECH_LEF
foreach lef [concat $::CELL_LEFS $::MACRO_LEFS] {
    read_lef $lef
}
read_def $layout_dir/final.def

set height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]
set resolution [expr {$height / 600.0}]

# cells and macros
save_image -resolution $resolution \
    -display_option {"Shape Types/Routing/*" false} \
    -display_option {"Nets/Power" false} \
    -display_option {"Nets/Ground" false} \
    -display_option {"Instances/Physical/Fill cell" false} \
    $layout_dir/final.png

# signal wires alone
save_image -resolution $resolution \
    -display_option {"Instances/*" false} \
    -display_option {"Nets/Power" false} \
    -display_option {"Nets/Ground" false} \
    -display_option {"Misc/Instances/*" false} \
    $layout_dir/final_routing.png

# wire demand estimated from the placement
save_image -resolution $resolution \
    -display_option {"Nets/*" false} \
    -display_option {"Instances/Physical/*" false} \
    -display_option {"Heat Maps/Estimated Congestion (RUDY)" true} \
    $layout_dir/final_congestion.png
