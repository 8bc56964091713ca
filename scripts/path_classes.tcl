source flow/stage.tcl

set database $::env(CLASSES_DB)
set ::clock_tree_built [expr {[info exists ::env(CLASSES_PROPAGATED)] && $::env(CLASSES_PROPAGATED)}]
open_stage $database SS
if {[info exists ::env(CLASSES_SPEF)]} {
    read_spef $::env(CLASSES_SPEF)
    read_constraints
} elseif {[[ord::get_db_block] getNets] ne {} && [grt::have_routes]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

proc pins_of {pattern direction} {
    get_pins -quiet -filter "direction == $direction" -of_objects [get_cells -quiet $pattern]
}

set macros [get_cells -quiet -filter "ref_name =~ fake*"]
set macro_outputs [get_pins -quiet -filter "direction == output" -of_objects $macros]
set macro_inputs [get_pins -quiet -filter "direction == input" -of_objects $macros]

# name, then the arguments that pick the class's paths
set classes [list \
    "compare to syndrome (S1 to S2)" [list -from [get_cells *u_lane.s1_*] -to [get_cells *u_lane.s2_*]] \
    "syndrome to class (S2 to S3)" [list -from [get_cells *u_lane.s2_*] -to [get_cells *u_lane.s3_*]] \
    "class to events (S3 to S4)" [list -from [get_cells *u_lane.s3_*]] \
    "failing-bit counts" [list -to [get_cells *u_lane.g_wide.*]] \
    "stop count and limit to fail_stop" [list -to [pins_of u_top.u_stop.fail_stop* input]] \
    "counter update" [list -to [get_cells *u_counters.*]] \
    "memory read data" [list -from $macro_outputs] \
    "memory inputs" [list -to $macro_inputs] \
    "read data inputs" [list -from [get_ports {rd_valid* rd_data* rd_tag*}]] \
    "expected data inputs" [list -from [get_ports exp_data*]] \
    "fail outputs" [list -to [get_ports fail_*]] \
    "crossings" [list -from [get_clocks reg_clk] -to [get_clocks clk]] \
    "crossings back" [list -from [get_clocks clk] -to [get_clocks reg_clk]] \
    "register block" [list -to [get_cells u_top.u_regs.*]] \
]

puts [format "path_classes: %s, func at SS, clocks %s" $database \
    [expr {$::clock_tree_built ? "propagated" : "ideal"}]]
set missing 0
foreach {name selection} $classes {
    set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 {*}$selection]
    if {[llength $paths] == 0} {
        puts [format "path_classes: %-36s no path" $name]
        incr missing
        continue
    }
    set path [lindex $paths 0]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts [format "path_classes: %-36s %8.1f ps  %s -> %s" $name [get_property $path slack] $start $end]
}
if {$missing > 0} {
    puts "path_classes: FAIL $missing classes matched no path"
    exit 1
}
