source flow/stage.tcl

set ::clock_tree_built 1
open_stage $layout_dir/5_cts.odb {SS FF}

# signal layers M2 to M7, with M1 left to the cells' pins
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25

# A global route that overflows ends the stage, with the database kept for a look.
set congestion $layout_dir/6_congestion.rpt
proc route_globally {args} {
    if {[catch {global_route -congestion_report_file $::congestion {*}$args} message]} {
        write_db $::layout_dir/6_route_failed.odb
        puts "route: global route stopped with overflow ($message)"
        puts "route: the congested regions are listed in $::congestion"
        exit 1
    }
}

# global route
pin_access
route_globally -verbose

estimate_parasitics -global_routing
read_constraints
report_stage 6_groute_before

# The counter update loop is the path that the counter files' place decides.
set counter_paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 -to [get_cells *u_counters.*]]
puts [format "route: counter update slack %.1f ps at SS on the first global routes" \
    [get_property [lindex $counter_paths 0] slack]]

# repair on global routes
set setup_margin 10
set hold_margin 0
global_route -start_incremental
repair_design
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
set delay_cells [get_lib_cells HB?xp67_ASAP7_75t_R]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin {*}$hold_options
set_dont_use $delay_cells
detailed_placement
route_globally -end_incremental
check_placement

# antennas on global routes
if {[check_antennas] > 0} {
    repair_antennas
    check_placement
}

estimate_parasitics -global_routing
read_constraints
report_stage 6_groute
write_def $layout_dir/6_groute.def

# a floorplan trial ends on the global routes
if {[info exists ::env(ROUTE_STOP)] && $::env(ROUTE_STOP) eq "global"} {
    write_db $layout_dir/6_groute.odb
    exit
}

# detailed route
set violations $layout_dir/6_route_drc.rpt
file delete -force $violations
detailed_route -output_drc $violations -droute_end_iter 64 -verbose 1
check_antennas -report_file $layout_dir/6_antennas.rpt

set markers 0
if {[file exists $violations]} {
    set in [open $violations]
    set markers [regexp -all -line {^\s*violation type} [read $in]]
    close $in
}
puts "route: $markers router violations"

write_db $layout_dir/6_route.odb

# timing on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::RCX_RULES
write_spef $layout_dir/6_route.spef
read_spef $layout_dir/6_route.spef
read_constraints
report_stage 6_route
