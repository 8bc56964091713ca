source flow/stage.tcl

set ::clock_tree_built 1
open_stage $layout_dir/6_route.odb {SS FF}
set_routing_layers -signal M2-M7 -clock M5-M7

proc extract_routed {name} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::RCX_RULES
    write_spef $::layout_dir/$name.spef
    read_spef $::layout_dir/$name.spef
    read_constraints
    report_stage $name
}

# Sign-off's extraction read hold at FF up to 7.9 ps lower than this one, endpoint
# by endpoint, on the first routed layout at 1.0 ns, so hold is mended below 8 ps,
# to 9 ps. Rerouting the repaired nets can leave an end under the floor again, so
# a round repeats, three times at most.
set hold_floor 8
proc failing {} {
    expr {[worst_slack -max] < 0 || [worst_slack -min] < $::hold_floor
        || [sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0}
}

extract_routed 7_eco_before
if {![failing]} {
    puts "eco: no setup, slew or capacitance violation and no hold slack under $hold_floor ps, the routed design stands"
    write_db $layout_dir/7_eco.odb
    exit
}

set block [ord::get_db_block]
set setup_margin 5
set hold_margin 9
for {set round 1} {$round <= 3} {incr round} {
    # cells and net pins as they stand
    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    set pins {}
    foreach net [$block getNets] {
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
    }

    # repairs on extracted parasitics
    remove_fillers
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $setup_margin
    set delay_cells [get_lib_cells HB?xp67_ASAP7_75t_R]
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $hold_margin {*}$hold_options
    set_dont_use $delay_cells

    # Cells that kept their master are locked, so that only new and resized
    # cells move in legalization and the rest of the routing stays valid.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells $name]} continue
        if {[lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} continue
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # wires of the nets whose pins changed or moved
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells $name] && [dict get $cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net getSigType] ne "SIGNAL"} continue
        if {[dict exists $pins $name] && [dict get $pins $name] eq [lsort [lmap iterm [$net getITerms] {$iterm getName}]]} continue
        dict set touched $name $net
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: [dict size $touched] nets rerouted"

    global_route -end_incremental -congestion_report_file $layout_dir/7_eco_congestion.rpt
    detailed_route -output_drc $layout_dir/7_eco_drc.rpt -droute_end_iter 64 -verbose 1
    check_antennas -report_file $layout_dir/7_eco_antennas.rpt
    extract_routed 7_eco_round$round
    if {![failing]} break
}
puts "eco: [expr {min($round, 3)}] rounds"

write_db $layout_dir/7_eco.odb
extract_routed 7_eco
