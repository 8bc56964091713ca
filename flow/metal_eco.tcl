source flow/stage.tcl

set start_dir $::env(METAL_START)
set change_file $::env(METAL_CHANGE)

set ::clock_tree_built 1
open_stage $start_dir/final.odb {SS FF}
set_routing_layers -signal M2-M7 -clock M5-M7
set block [ord::get_db_block]

# change file
set changes {}
set in [open $change_file]
while {[gets $in line] >= 0} {
    set words [regexp -all -inline {\S+} [regsub {#.*$} $line {}]]
    if {[llength $words] == 0} continue
    lappend changes $words
}
close $in

proc find_iterm {reference} {
    set slash [string last / $reference]
    set inst [$::block findInst [string range $reference 0 [expr {$slash - 1}]]]
    if {$slash < 0 || $inst eq "NULL"} {
        error "metal_eco: no instance for $reference"
    }
    set iterm [$inst findITerm [string range $reference [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
        error "metal_eco: no pin $reference"
    }
    return $iterm
}

# The spares carry do-not-touch, under which the database refuses to connect
# their pins, so it is cleared on every instance that a change names and set
# again once the nets are rerouted.
set held {}
set touched {}
set new_nets {}
set removed {}
set started [clock seconds]
global_route -start_incremental
foreach change $changes {
    lassign $change action reference net_name
    if {$action ne "connect" || [llength $change] != 3} {
        error "metal_eco: unreadable change '$change' in $change_file"
    }

    set iterm [find_iterm $reference]
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        dict set held [$inst getName] $inst
    }
    set old_net [$iterm getNet]
    if {$old_net ne "NULL"} {
        dict set touched [$old_net getName] $old_net
        $iterm disconnect
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        lappend new_nets $net_name
    }
    $iterm connect $net
    dict set touched [$net getName] $net
    puts "metal_eco: connect $reference [expr {$old_net eq "NULL" ? "-" : [$old_net getName]}] -> $net_name"
}

# A net left with no pin is removed, so that no empty net reaches the netlist.
dict for {name net} $touched {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset touched $name
        lappend removed $name
    }
}
# Every touched net must keep one driver and a load, so that a misspelled net
# name in the change cannot leave a pin floating.
set floating {}
dict for {name net} $touched {
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        switch [[$iterm getMTerm] getIoType] {
            OUTPUT {incr drivers}
            INPUT {incr loads}
            default {incr drivers; incr loads}
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {incr drivers} else {incr loads}
    }
    if {$drivers != 1 || $loads == 0} {
        lappend floating "$name ($drivers drivers, $loads loads)"
    }
}
if {[llength $floating] > 0} {
    puts "metal_eco: FAIL nets without one driver and a load: [join $floating {, }]"
    exit 1
}

dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "metal_eco: [llength $changes] pins changed, [dict size $touched] nets to reroute, [llength $new_nets] new"

# reroute of the touched nets
global_route -end_incremental -congestion_report_file $layout_dir/metal_eco_congestion.rpt
detailed_route -output_drc $layout_dir/metal_eco_drc.rpt -droute_end_iter 64 -verbose 1
set antennas [check_antennas -report_file $layout_dir/metal_eco_antennas.rpt]
puts "metal_eco: $antennas antenna violations"
dict for {name inst} $held {
    $inst setDoNotTouch 1
}
puts "metal_eco: routed in [expr {[clock seconds] - $started}] s"

# Wires of nets that the change did not touch are compared with the start
# DEF, because the router may move a neighbour to make way. A moved neighbour
# is a change the metal-only release did not ask for, so the stage stops there
# and writes no database.
write_def $layout_dir/metal_eco.def
proc net_wiring {def_file} {
    set in [open $def_file]
    set text [read $in]
    close $in
    set first [string first "\nNETS " $text]
    set last [string first "\nEND NETS" $text $first]
    set wiring {}
    foreach entry [lrange [split [string map {"\n    - " "\x01"} [string range $text $first $last]] "\x01"] 1 end] {
        set lines [split [string trimright [string trim $entry] " ;\n"] "\n"]
        set name [lindex [split [lindex $lines 0]] 0]
        set shapes [lmap line [lrange $lines 1 end] {regsub {^\s*(\+ ROUTED|NEW)\s+} $line {}}]
        dict set wiring $name [lsort $shapes]
    }
    return $wiring
}

set before [net_wiring $start_dir/final.def]
set after [net_wiring $layout_dir/metal_eco.def]
set moved {}
dict for {name shapes} $after {
    if {[dict exists $touched $name]} continue
    if {![dict exists $before $name] || [dict get $before $name] ne $shapes} {
        lappend moved $name
    }
}
dict for {name shapes} $before {
    if {![dict exists $touched $name] && $name ni $removed && ![dict exists $after $name]} {
        lappend moved $name
    }
}
set out [open $layout_dir/metal_eco_moved_nets.txt w]
puts $out [join $moved "\n"]
close $out
puts "metal_eco: [dict size $touched] nets rerouted, [llength $moved] other nets with changed wiring"
if {[llength $moved] > 0} {
    puts "metal_eco: FAIL the router changed the wiring of [llength $moved] nets that the change does not name, listed in $layout_dir/metal_eco_moved_nets.txt"
    exit 1
}

# database, layout and netlist
file rename -force $layout_dir/metal_eco.def $layout_dir/final.def
write_db $layout_dir/final.odb
write_verilog -remove_cells [concat $::FILLERS $::TAPCELL] $layout_dir/final.v

# ASAP7 has one set of extraction rules, so both corners get the same SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::RCX_RULES
foreach corner {SS FF} {
    write_spef $layout_dir/final_$corner.spef
}
read_spef $layout_dir/final_SS.spef
read_constraints
report_stage metal_eco

# paths through the changed nets
set through [get_nets [dict keys $touched]]
set summary [format "%-10s %12s %12s\n" scene setup_slack hold_slack]
set details ""
foreach scene [sta::scenes] {
    set scene [$scene name]
    set worst {}
    foreach delay {max min} {
        set paths [find_timing_paths -through $through -path_delay $delay -scenes $scene -sort_by_slack -group_path_count 1]
        lappend worst [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
    }
    append summary [format "%-10s %12s %12s\n" $scene {*}$worst]
    with_output_to_variable paths {
        report_checks -scenes $scene -through $through -path_delay max -group_path_count 100 -format end
        report_checks -scenes $scene -through $through -path_delay min -group_path_count 100 -format end
        report_checks -scenes $scene -through $through -path_delay max -fields {slew capacitance fanout} -digits 1
        report_checks -scenes $scene -through $through -path_delay min -digits 1
    }
    append details "scene $scene\n$paths\n"
}
puts $summary

# The rerouted clock nets change the clock arrival of every register on them,
# so paths from and to those registers are reported too.
set clocked {}
dict for {name net} $touched {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
            dict set clocked [[$iterm getInst] getName] 1
        }
    }
}
set registers [get_cells [dict keys $clocked]]
set clock_summary [format "%-10s %12s %12s\n" scene setup_slack hold_slack]
foreach scene [sta::scenes] {
    set scene [$scene name]
    set worst {}
    foreach delay {max min} {
        set slack {}
        foreach direction {-from -to} {
            set paths [find_timing_paths $direction $registers -path_delay $delay -scenes $scene -sort_by_slack -group_path_count 1]
            if {[llength $paths]} {
                lappend slack [get_property [lindex $paths 0] slack]
            }
        }
        lappend worst [expr {[llength $slack] ? [format %.1f [tcl::mathfunc::min {*}$slack]] : "none"}]
    }
    append clock_summary [format "%-10s %12s %12s\n" $scene {*}$worst]
}
puts "metal_eco: [dict size $clocked] registers on rerouted clock nets"
puts $clock_summary

set out [open $layout_dir/metal_eco_timing.rpt w]
puts $out "nets [join [dict keys $touched]]\n"
puts $out "registers on rerouted clock nets [join [dict keys $clocked]]\n"
puts $out "paths from and to the registers on rerouted clock nets\n$clock_summary"
puts $out $summary$details
close $out
