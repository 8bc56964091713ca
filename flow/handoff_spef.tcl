source build/tech/tech.tcl

set layout_dir build/layout
if {[info exists ::env(LAYOUT_DIR)]} {
    set layout_dir $::env(LAYOUT_DIR)
}
set spef $::env(HANDOFF_SPEF)

read_lef $TECH_LEF
foreach lef [concat $CELL_LEFS $MACRO_LEFS] {
    read_lef $lef
}
read_def $layout_dir/final.def
foreach lib $LIBS_TT {
    read_liberty $lib
}
source $SETRC

# ASAP7 has one set of extraction rules, so one file serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $RCX_RULES
write_spef $spef.new
file rename -force $spef.new $spef
puts "handoff: wrote $spef from [file tail $layout_dir/final.def]"
