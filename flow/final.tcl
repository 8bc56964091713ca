source flow/stage.tcl

set ::clock_tree_built 1
open_stage $layout_dir/7_eco.odb {SS TT FF}

# fill every row
filler_placement $::FILLERS
check_placement
global_connect

# database, layout and netlist
write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog -remove_cells [concat $::FILLERS $::TAPCELL] $layout_dir/final.v

# ASAP7 has one set of extraction rules, so every corner gets the same SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::RCX_RULES
foreach corner {SS TT FF} {
    write_spef $layout_dir/final_$corner.spef
}
read_spef $layout_dir/final_SS.spef
read_constraints
report_stage final

# paths of each mode and corner
foreach scene [sta::scenes] {
    set scene [$scene name]
    with_output_to_variable paths {
        report_checks -scenes $scene -path_delay max -group_path_count 10 -format end
        report_checks -scenes $scene -path_delay min -group_path_count 10 -format end
        report_checks -scenes $scene -path_delay max -fields {slew capacitance fanout} -digits 1
        report_checks -scenes $scene -path_delay min -digits 1
        report_check_types -scenes $scene -violators -max_slew -max_capacitance -max_fanout
    }
    set out [open $layout_dir/final_timing_$scene.rpt w]
    puts $out $paths
    close $out
}

# power and clocks
with_output_to_variable power {
    foreach scene {func_tt func_ss} {
        puts "scene $scene"
        report_power -scene $scene
    }
}
with_output_to_variable clocks {
    foreach scene [sta::scenes] {
        puts "scene [$scene name]"
        report_clock_skew -scenes [$scene name]
        report_clock_latency -scenes [$scene name]
    }
}
set out [open $layout_dir/final_power.rpt w]
puts $out $power
close $out
set out [open $layout_dir/final_clocks.rpt w]
puts $out $clocks
close $out
puts $power
