source flow/stage.tcl

open_stage $layout_dir/4_place.odb {SS FF}
estimate_parasitics -placement
report_stage 5_cts_placed

# tree on the upper layers
set_routing_layers -signal M2-M7 -clock M5-M7
repair_clock_inverters

set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set tree_options [list -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L -sink_clustering_enable -repair_clock_nets]

# The SRAM clock pins stay on the clock net, so the tree balances them with the
# registers. Options that only the tree builder in use takes (the skew bound)
# come from the tools include.
if {[info exists ::env(CTS_ARGS)]} {
    lappend tree_options {*}$::env(CTS_ARGS)
}

# The tree builder stops on a sink that may not be touched, and the chains are
# ordered anew below, so the spare flip-flops are set free until then.
set spare_flops {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_*_sdff [$inst getName]]} {
        lappend spare_flops $inst
    }
}
foreach inst $spare_flops {
    $inst setDoNotTouch 0
}
clock_tree_synthesis {*}$tree_options

# A clock with ten registers or fewer can be left without a tree, which
# leaves its port driving the registers. Give each such port a root buffer.
set block [ord::get_db_block]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set port [$block findBTerm [get_full_name $source]]
        if {$port eq "NULL"} continue
        set net [$port getNet]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                incr sinks
            }
        }
        if {$sinks > 0} {
            puts "cts: [$port getName] drives $sinks sinks without a tree, adding a root buffer"
            insert_buffer -net [$net getName] -buffer_cell BUFx8_ASAP7_75t_L \
                -buffer_name [$port getName]_root -net_name [$port getName]_root
        }
    }
}

# lane gates
# The tree builder puts a buffer of its own behind each lane's clock gate, and
# the gated branch then clocks the lane's registers, the S0 port registers among
# them, about 10 ps after the mean arrival at FF, which every input bit pays in
# hold. The gate is made strong enough to drive the branch's next level itself.
set lane_gates [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] *u_lane.u_gate.u_icg]
set strong_gate [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
foreach name $lane_gates {
    set gate [$block findInst $name]
    set gated [[$gate findITerm GCLK] getNet]
    set loads [lsearch -all -inline -not -exact [$gated getITerms] [$gate findITerm GCLK]]
    if {[llength $loads] != 1} continue
    set first [[lindex $loads 0] getInst]
    if {![string match BUF* [[$first getMaster] getName]]} continue
    set branch [[$first findITerm Y] getNet]
    foreach load [$branch getITerms] {
        if {[$load getInst] eq $first} continue
        $load disconnect
        $load connect $gated
    }
    odb::dbInst_destroy $first
    odb::dbNet_destroy $branch
    $gate swapMaster $strong_gate
    puts "cts: $name drives [expr {[llength [$gated getITerms]] - 1}] buffers of its branch"
}

# The memories' leaf buffers take the clock one level up. The memories' views ask
# for 50 ps of hold at every corner, and the earlier clock gives most of it.
set macros [lsearch -all -inline -exact -index 1 [lmap inst [$block getInsts] {list $inst [[$inst getMaster] isBlock]}] 1]
set moved {}
foreach inst [lmap entry $macros {lindex $entry 0}] {
    foreach clock_pin [$inst getITerms] {
        if {[[$clock_pin getMTerm] getName] ni {clk rclk wclk}} continue
        set leaf [[[$clock_pin getNet] getFirstOutput] getInst]
        if {[dict exists $moved [$leaf getName]] || ![string match BUF* [[$leaf getMaster] getName]]} continue
        set sinks [lmap load [[$clock_pin getNet] getITerms] {[[$load getInst] getMaster] isBlock}]
        if {[llength [lsearch -all $sinks 0]] > 1} continue
        set input [$leaf findITerm A]
        set parent [[[$input getNet] getFirstOutput] getInst]
        if {![string match BUF* [[$parent getMaster] getName]]} continue
        set upper [[$parent findITerm A] getNet]
        set middle [$input getNet]
        $input disconnect
        $input connect $upper
        if {[llength [$middle getITerms]] == 1} {
            odb::dbInst_destroy $parent
            odb::dbNet_destroy $middle
        }
        dict set moved [$leaf getName] 1
        puts "cts: [$leaf getName] for [$inst getName] clocked from [$upper getName]"
    }
}

# reg_clk matched to clk
# Shift times the two clocks in phase, so the shorter reg_clk tree gets a chain of
# buffers at its root until the mean arrivals at SS are within half a buffer.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
set root_net [[$block findBTerm reg_clk] getNet]
set core_mean [mean_clock_arrival clk func_ss]
for {set stage 0} {$stage < 16} {incr stage} {
    set gap [expr {$core_mean - [mean_clock_arrival reg_clk func_ss]}]
    puts [format "cts: reg_clk %.1f ps before clk at SS" $gap]
    if {$stage > 0 && $gap < $step / 2} break
    insert_buffer -net [$root_net getName] -buffer_cell BUFx4_ASAP7_75t_L \
        -buffer_name reg_clk_delay_$stage -net_name reg_clk_delay_$stage
    estimate_parasitics -placement
    set step [expr {$gap - ($core_mean - [mean_clock_arrival reg_clk func_ss])}]
}

# scan chains in the order of the tree's leaves
source [file join [file dirname [info script]] scan_order.tcl]
foreach inst $spare_flops {
    $inst setDoNotTouch 1
}

# port budgets against the built tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
report_stage 5_cts_tree

write_db $layout_dir/5_tree.odb

# setup at SS, hold at SS and FF in both modes
# Hold is mended here only where it misses. The ECO on the extracted layout adds
# the margin against sign-off's extraction.
set setup_margin 15
set hold_margin 0
repair_timing -setup -setup_margin $setup_margin

# input port buffers as delay cells
# Each input bit needs about 30 ps of hold at FF, which one of the kit's delay cells
# in place of its port buffer gives. The buffer steps up through the delay cells
# until its bit meets hold with the ECO's margin, since a larger delay cell costs
# no instance and a cell that the ECO adds later does.
set port_hold_target 9
set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in {clk reg_clk}} continue
    set loads [$net getITerms]
    if {[llength $loads] != 1} continue
    set buffer [[lindex $loads 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} continue
    set output [[$buffer findITerm Y] getNet]
    set pins {}
    foreach load [$output getITerms] {
        if {[$load getInst] ne $buffer} {
            lappend pins [[$load getMTerm] getName]
        }
    }
    if {[llength $pins] == 0 || [llength $pins] > 2 || [llength [lsearch -all -not -regexp $pins {^(D|SI)$}]] > 0} continue
    lappend port_buffers [get_cells [$buffer getName]]

    # A delay cell drives no long wire, so the buffer goes next to its register and
    # the port's own driver takes the wire.
    set register [lindex [lsearch -all -inline -not -exact [lmap load [$output getITerms] {$load getInst}] $buffer] 0]
    $buffer setLocation {*}[$register getLocation]
}
estimate_parasitics -placement
foreach delay_cell {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R} {
    set short {}
    foreach buffer $port_buffers {
        set output [get_pins -of_objects $buffer -filter "direction == output"]
        if {[get_property $output slack_min] < $port_hold_target && [get_property $output slack_max] > 100} {
            lappend short $buffer
        }
    }
    foreach buffer $short {
        replace_cell $buffer $delay_cell
    }
    estimate_parasitics -placement
    puts "cts: [llength $short] of [llength $port_buffers] port buffers made $delay_cell"
}

# Hold repair may use the kit's delay cells, which the *xp* pattern bars
# everywhere else, since one of them stands for a chain of about three buffers.
set delay_cells [get_lib_cells HB?xp67_ASAP7_75t_R]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin {*}$hold_options
set_dont_use $delay_cells
detailed_placement
check_placement

estimate_parasitics -placement
read_constraints
report_stage 5_cts

write_db $layout_dir/5_cts.odb
