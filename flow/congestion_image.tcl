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
read_def $layout_dir/6_groute.def

# the routing stage's layers and adjustment
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -verbose -congestion_report_file $layout_dir/groute_congestion.rpt

# The routing heat map exists only in a session with the graphical interface.
set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing rebuild
save_image -area [list 0 0 $width $height] -resolution [expr {$height / 300.0}] $layout_dir/groute_congestion.png
puts "congestion_image: $layout_dir/groute_congestion.png from $layout_dir/6_groute.def"
exit
