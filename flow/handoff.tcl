source flow/stage.tcl

set corner $::env(HANDOFF_CORNER)
set handoff_dir build/handoff
if {[info exists ::env(HANDOFF_DIR)]} {
    set handoff_dir $::env(HANDOFF_DIR)
}
set work_dir build/handoff_work
if {[info exists ::env(HANDOFF_WORK)]} {
    set work_dir $::env(HANDOFF_WORK)
}
file mkdir $handoff_dir $work_dir

# functional constraints without input drivers
# The timing model counts an input's driving cell into every arc from that port,
# the clock port's included, so the drivers are dropped and the next level gives its own.
set in [open [dict get $modes func]]
set lines [split [read $in] \n]
close $in
set func_sdc $work_dir/fce_func_$corner.sdc
set out [open $func_sdc w]
puts -nonewline $out [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
close $out
set modes [dict create func $func_sdc]

# one corner with its parasitics
# Each corner is written in a session of its own, because with several corners
# loaded every view takes the slow corner's clock-to-output.
set ::clock_tree_built 1
open_stage $layout_dir/final.odb $corner
read_spef $layout_dir/final_$corner.spef
read_constraints

set top [[ord::get_db_block] getName]
set scene func_[string tolower $corner]
puts "handoff: $corner setup wns [format %.1f [worst_slack -max -scene $scene]]\
    hold wns [format %.1f [worst_slack -min -scene $scene]]"

# timing view
write_timing_model -scene $scene -library_name ${top}_$corner -cell_name $top $handoff_dir/${top}_$corner.lib
puts "handoff: wrote $handoff_dir/${top}_$corner.lib"

if {$corner ne "SS"} {
    exit
}

# abstract
# Cells and signal wires take M1 to M7, so those layers are closed over the whole block.
# M8 and M9 carry only the grid, and the abstract keeps its shapes there, with
# the M9 straps as the supply pins.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set full_lef $work_dir/${top}_occupied.lef
write_abstract_lef -bloat_occupied_layers $full_lef

set in [open $full_lef]
set lines [split [read $in] \n]
close $in
set obstruction_start [lsearch -exact $lines "  OBS"]
if {$obstruction_start < 0} {
    error "handoff: $full_lef has no obstructions"
}

set obstruction_lines [list "  OBS"]
foreach level {1 2 3 4 5 6 7} {
    lappend obstruction_lines "    LAYER M$level ;" [format "     RECT  %.3f %.3f %.3f %.3f ;" \
        [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
        [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
}

foreach layer_name {M8 M9} {
    set layer [$tech findLayer $layer_name]
    set shapes {}
    set pins {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via_boxes [$box getViaBoxes]
                } else {
                    set via_boxes [list $box]
                }
                foreach shape $via_boxes {
                    if {[$shape getTechLayer] eq $layer} {
                        lappend shapes [odb::newSetFromRect [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                    }
                }
            }
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[$box getTechLayer] eq $layer} {
                        lappend pins [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                }
            }
        }
    }
    if {[llength $shapes] == 0} {
        continue
    }
    set grid [odb::orSets $shapes]
    if {[llength $pins] > 0} {
        set grid [odb::subtractSet $grid [odb::orSets $pins]]
    }
    set rectangles [odb::getRectangles $grid]
    if {[llength $rectangles] == 0} {
        continue
    }
    lappend obstruction_lines "    LAYER $layer_name ;"
    foreach rectangle $rectangles {
        lappend obstruction_lines [format "     RECT  %.3f %.3f %.3f %.3f ;" \
            [expr {double([$rectangle xMin]) / $dbu}] [expr {double([$rectangle yMin]) / $dbu}] \
            [expr {double([$rectangle xMax]) / $dbu}] [expr {double([$rectangle yMax]) / $dbu}]]
    }
    puts "handoff: $layer_name obstructions [llength $rectangles] rectangles"
}
lappend obstruction_lines "  END" "END $top" "END LIBRARY"

set out [open $handoff_dir/$top.lef w]
puts $out [join [concat [lrange $lines 0 [expr {$obstruction_start - 1}]] $obstruction_lines] \n]
close $out
puts "handoff: wrote $handoff_dir/$top.lef"
