source build/tech/tech.tcl

set layout_dir $::env(LAYOUT_DIR)

read_lef $::TECH_LEF
foreach lef [concat $::CELL_LEFS $::MACRO_LEFS] {
    read_lef $lef
}
read_def $layout_dir/final.def

# The gates and registers of the change are highlighted over the area that holds
# them. Highlights need the GUI, which runs offscreen.
set block [ord::get_db_block]
set boxes {}
set patterns {eco_cell_* u_regs.stop_limit* u_regs.limit_select* u_regs.count_select* u_stop.stop_count*}
foreach inst [$block getInsts] {
    foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
            lappend boxes [$inst getBBox]
        }
    }
}
foreach pattern $patterns {
    select -type Inst -name $pattern -highlight 0
}
set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
set margin [expr {[$block getDbUnitsPerMicron] * 5}]
set area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
    {ord::dbu_to_microns $value}]
puts "eco_image: [llength $boxes] cells in [lmap value $area {format %.1f $value}] um"

save_image -area $area -width 900 \
    -display_option {"Shape Types/Routing/*" false} \
    -display_option {"Nets/Power" false} \
    -display_option {"Nets/Ground" false} \
    -display_option {"Instances/Physical/Fill cell" false} \
    $layout_dir/eco_cells.png
