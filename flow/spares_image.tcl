source build/tech/tech.tcl

set layout_dir $::env(LAYOUT_DIR)

read_lef $::TECH_LEF
foreach lef [concat $::CELL_LEFS $::MACRO_LEFS] {
    read_lef $lef
}
read_def $layout_dir/final.def

# outline, macros, cells and spares as boxes in um, for the picture
set block [ord::get_db_block]
set out [open $layout_dir/spares_boxes.txt w]
set die [$block getDieArea]
puts $out [format "die %.3f %.3f %.3f %.3f" {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]]
set spares 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[string match spare_*_sdff $name]} {
        set kind spare_flop
        incr spares
    } elseif {[string match spare_* $name]} {
        set kind spare
        incr spares
    } elseif {[$master isBlock]} {
        set kind macro
    } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
        continue
    } else {
        set kind cell
    }
    set box [$inst getBBox]
    set line [format "%s %.3f %.3f %.3f %.3f" $kind {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]]
    if {[string match spare_* $name]} {
        append line " $name"
    }
    puts $out $line
}
close $out
if {$spares == 0} {
    error "spares_image: the layout has no spare cell"
}
puts "spares_image: $spares spare cells written"
