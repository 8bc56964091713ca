source flow/stage.tcl

set start_dir $::env(ECO_START_DIR)
set patch $::env(ECO_PATCH)

# options of repair that only the router in use takes come from the tools include
set eco_repair_options {}
if {[info exists ::env(ECO_REPAIR_ARGS)]} {
    set eco_repair_options $::env(ECO_REPAIR_ARGS)
}

set ::clock_tree_built 1
open_stage $start_dir/final.odb {SS FF}
set_routing_layers -signal M2-M7 -clock M5-M7
set block [ord::get_db_block]
set db [ord::get_db]

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        if {![string match eco_* $name]} {
            error "net $name of the patch is not in the database"
        }
        set net [odb::dbNet_create [ord::get_db_block] $name]
    }
    return $net
}

# start cells and net pins, for the wires to reroute later
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set start_pins {}
foreach net [$block getNets] {
    dict set start_pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}

remove_fillers

# patch from the changed synthesis
set eco_instances {}
set eco_reconnect {}
set eco_flops {}
set eco_removed {}
source $patch

set new_insts {}
foreach item $eco_instances {
    lassign $item name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    foreach {pin net_name} $pins {
        [$inst findITerm $pin] connect [find_net $net_name]
    }
    lappend new_insts $inst
}

foreach item $eco_reconnect {
    lassign $item name pin net_name
    set iterm [[$block findInst $name] findITerm $pin]
    $iterm disconnect
    $iterm connect [find_net $net_name]
}

foreach name $eco_removed {
    set inst [$block findInst $name]
    set nets [lmap iterm [$inst getITerms] {$iterm getNet}]
    odb::dbInst_destroy $inst
    foreach net $nets {
        if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
}

# New registers are scan flip-flops, with the synchronous reset in their data logic.
set new_flops {}
foreach item $eco_flops {
    lassign $item name master data output_pin output clock
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([RL])$} $master -> drive vt]} {
        error "register $name is a $master, which has no scan twin here"
    }
    set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    [$inst findITerm D] connect [find_net $data]
    [$inst findITerm QN] connect [find_net $output]
    lappend new_flops $inst
    lappend new_insts $inst
}
puts "eco: [llength $eco_instances] gates and [llength $eco_flops] registers added,\
    [llength $eco_reconnect] register inputs moved, [llength $eco_removed] gates removed"

# First places: each new cell goes to the mean of the cells that it connects
# to, over nets of up to 24 pins, and the new cells settle over a few passes.
set neighbours {}
foreach inst $new_insts {
    set list {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} continue
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
                lappend list [$other getInst]
            }
        }
        foreach bterm [$net getBTerms] {
            lappend list $bterm
        }
    }
    dict set neighbours [$inst getName] $list
}
set places {}
for {set pass 0} {$pass < 8} {incr pass} {
    foreach inst $new_insts {
        set xs {}
        set ys {}
        foreach other [dict get $neighbours [$inst getName]] {
            if {[string match *dbBTerm* $other]} {
                set box [$other getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            } elseif {[dict exists $start_cells [$other getName]]} {
                lassign [center $other] x y
                lappend xs $x
                lappend ys $y
            } elseif {[dict exists $places [$other getName]]} {
                lassign [dict get $places [$other getName]] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs]} {
            dict set places [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        }
    }
}
foreach inst $new_insts {
    if {![dict exists $places [$inst getName]]} {
        error "new cell [$inst getName] connects to no placed cell"
    }
    lassign [dict get $places [$inst getName]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# clock and scan of the new registers
# Each takes the clock leaf of the nearest register of its own module on the free
# clock, and follows that register in its scan chain, so the hop needs no hold
# cell. A leaf takes at most four new registers, so that its delay and the skew of
# its start registers barely move. The last register of a chain and the reg_clk
# tail of chain 15 stay as they are.
set leaf_capacity 4
proc leaf_is_free {net} {
    set seen 0
    while {$seen < 64} {
        incr seen
        if {[llength [$net getBTerms]] > 0} {
            return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set master [[$driver getInst] getMaster]
        if {![regexp {^(BUF|INV|CKINV|CKBUF)} [$master getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

set chains {}
set chain_of {}
set in [open $start_dir/scan_chains_cts.txt]
foreach line [split [read $in] \n] {
    if {[regexp {^chain ([0-9]+) } $line -> chain]} {
        dict set chains $chain {}
    } elseif {[string trim $line] ne ""} {
        dict lappend chains $chain [string trim $line]
        dict set chain_of [string trim $line] $chain
    }
}
close $in
set tail_start [lsearch -exact [dict get $chains 15] scan_lockup]

set free_leaves {}
set anchors {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $chain_of $name] || ![dict exists $start_cells $name]} continue
    set chain [dict get $chain_of $name]
    set members [dict get $chains $chain]
    set position [lsearch -exact $members $name]
    if {$position == [llength $members] - 1} continue
    if {$chain == 15 && $tail_start >= 0 && $position >= $tail_start} continue
    set leaf [[$inst findITerm CLK] getNet]
    if {![dict exists $free_leaves [$leaf getName]]} {
        dict set free_leaves [$leaf getName] [leaf_is_free $leaf]
    }
    if {![dict get $free_leaves [$leaf getName]]} continue
    dict lappend anchors [lindex [split $name .] 0] $inst
}

set stitched {}
set leaf_load {}
foreach inst $new_flops {
    set name [$inst getName]
    set module [lindex [split $name .] 0]
    if {![dict exists $anchors $module]} {
        error "no register of $module on the free clock to take $name into its chain"
    }
    lassign [center $inst] x y
    set best ""
    set best_distance 0
    foreach anchor [dict get $anchors $module] {
        set leaf [[[$anchor findITerm CLK] getNet] getName]
        if {[dict exists $leaf_load $leaf] && [dict get $leaf_load $leaf] >= $leaf_capacity} continue
        lassign [center $anchor] ax ay
        set distance [expr {abs($ax - $x) + abs($ay - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $anchor
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no leaf near $name can take another register"
    }
    dict incr leaf_load [[[$best findITerm CLK] getNet] getName]
    [$inst findITerm CLK] connect [[$best findITerm CLK] getNet]
    [$inst findITerm SE] connect [[$best findITerm SE] getNet]

    # into the chain right after the anchor
    set anchor_name [$best getName]
    set chain [dict get $chain_of $anchor_name]
    set members [dict get $chains $chain]
    set position [lsearch -exact $members $anchor_name]
    set next [$block findInst [lindex $members [expr {$position + 1}]]]
    set link [[$best findITerm QN] getNet]
    [$inst findITerm SI] connect $link
    set next_si [$next findITerm SI]
    if {[$next_si getNet] ne $link} {
        error "[$next getName] does not follow $anchor_name in chain $chain"
    }
    $next_si disconnect
    $next_si connect [[$inst findITerm QN] getNet]
    dict set chains $chain [linsert $members [expr {$position + 1}] $name]
    dict set chain_of $name $chain
    dict lappend stitched $chain $name
}
set out [open $layout_dir/scan_chains_eco.txt w]
dict for {chain members} $chains {
    set flops [expr {[llength $members] - ([lsearch -exact $members scan_lockup] >= 0 ? 1 : 0)}]
    puts $out "chain $chain scan_in\[$chain\] scan_out\[$chain\] flops $flops"
    foreach name $members {
        puts $out "  $name"
    }
}
close $out
dict for {chain names} $stitched {
    puts "eco: chain $chain takes [llength $names] new registers"
}
dict for {leaf count} $leaf_load {
    puts "eco: leaf $leaf takes $count new registers"
}

# Start cells keep their master and place: repair may add cells and size new
# ones only.
set_dont_touch [get_cells [dict keys $start_cells]]

# legal places for the new cells alone
proc legalize {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
legalize
global_connect

proc extract_routed {name} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::RCX_RULES
    write_spef $::layout_dir/$name.spef
    read_spef $::layout_dir/$name.spef
    read_constraints
    report_stage $name
}

# wires of the nets whose pins changed or whose cells moved
proc reroute {} {
    set block [ord::get_db_block]
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $::start_cells $name] && [dict get $::start_cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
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
        if {[dict exists $::start_pins $name] && [dict get $::start_pins $name] eq [lsort [lmap iterm [$net getITerms] {$iterm getName}]]} continue
        dict set touched $name $net
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: [dict size $touched] nets rerouted"
    return [dict size $touched]
}

# The floor and margin of hold are those of the routed design's own ECO stage.
# Setup is repaired to 50 ps on the new paths: their cells come from synthesis at
# the smallest drive, and the start cells around them may not change.
set hold_floor 7
set setup_margin 50
set hold_margin 8
proc failing {} {
    expr {[worst_slack -max] < 0 || [worst_slack -min] < $::hold_floor
        || [sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0}
}

global_route -start_incremental
reroute
global_route -end_incremental -congestion_report_file $layout_dir/eco_congestion.rpt
detailed_route -output_drc $layout_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
extract_routed eco_edit

for {set round 1} {$round <= 3 && [failing]} {incr round} {
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $setup_margin {*}$eco_repair_options
    set delay_cells [get_lib_cells HB?xp67_ASAP7_75t_R]
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $hold_margin {*}$hold_options {*}$eco_repair_options
    set_dont_use $delay_cells
    legalize
    reroute
    global_route -end_incremental -congestion_report_file $layout_dir/eco_congestion.rpt
    detailed_route -output_drc $layout_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
    check_antennas -report_file $layout_dir/eco_antennas.rpt
    extract_routed eco_round$round
}
puts "eco: [expr {$round - 1}] repair rounds"

unset_dont_touch [get_cells [dict keys $start_cells]]
write_db $layout_dir/7_eco.odb
