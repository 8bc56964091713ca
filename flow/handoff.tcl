source flow/stage.tcl

set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set handoff_dir build/handoff
if {[info exists ::env(HANDOFF_DIR)]} {
    set handoff_dir $::env(HANDOFF_DIR)
}
set work_dir build/handoff_work
if {[info exists ::env(HANDOFF_WORK)]} {
    set work_dir $::env(HANDOFF_WORK)
}
file mkdir $handoff_dir $work_dir

# constraints for the timing model
# The next level applies its own drivers, derates and uncertainty. A driving cell is
# counted into every arc from its port, the clock port's included, and the block's
# derates and uncertainty would be counted a second time, so those lines are left out.
set left_out {set_driving_cell set_timing_derate set_clock_uncertainty}
set sdc_source [dict get $modes $mode]
set in [open $sdc_source]
set lines [split [read $in] \n]
close $in
set kept {}
set removed [dict create]
foreach command $left_out {
    dict set removed $command 0
}
foreach line $lines {
    if {[regexp {^\s*(\w+)} $line -> command] && $command in $left_out} {
        if {[string match {*\\} [string trimright $line]]} {
            error "handoff: a $command line runs on, and can't be left out alone"
        }
        dict incr removed $command
        continue
    }
    lappend kept $line
}

# The shift model is of the shift itself, so scan enable is held high and the
# clock gates pass the shift clock.
if {$mode eq "shift"} {
    lappend kept "set_case_analysis 1 \[get_ports scan_en\]"
}
set model_sdc $work_dir/model_${mode}_$corner.sdc
set out [open $model_sdc w]
puts $out [join $kept \n]
close $out
set modes [dict create $mode $model_sdc]

# one corner with its parasitics
# Each corner is written in a session of its own, because with several corners
# loaded every view takes the slow corner's clock-to-output.
set spef $layout_dir/final_$corner.spef
if {[info exists ::env(HANDOFF_SPEF)]} {
    set spef $::env(HANDOFF_SPEF)
}
set ::clock_tree_built 1
open_stage $layout_dir/final.odb $corner
read_spef $spef
read_constraints

set top [[ord::get_db_block] getName]
set scene ${mode}_[string tolower $corner]
puts "handoff: $mode $corner setup wns [format %.1f [worst_slack -max -scene $scene]]\
    hold wns [format %.1f [worst_slack -min -scene $scene]] without derates and uncertainty"

# timing view
# The model is written in the work folder and reaches the hand-off only once complete.
set library ${top}_$corner
set described "functional mode, scan_en at 0"
if {$mode ne "func"} {
    set library ${top}_${mode}_$corner
    set described "shift mode, scan_en at 1"
}
set raw_file $work_dir/${library}_raw.lib
set lib_file $handoff_dir/$library.lib
write_timing_model -scene $scene -library_name $library -cell_name $top $raw_file

# The writer gives every model 0.70 V and 25 C whatever the corner, so the corner's
# own nominal conditions are taken from its cell library.
set in [open [lindex [set ::LIBS_$corner] 0]]
set kit_head [read $in 20000]
close $in
foreach attribute {nom_process nom_voltage nom_temperature} {
    if {![regexp "\\m$attribute\\s*:\\s*(\[-0-9.eE+\]+)\\s*;" $kit_head -> value]} {
        error "handoff: no $attribute in the $corner cell library"
    }
    set nominal($attribute) $value
}

# header, nominal conditions and comment
set in [open $raw_file]
set model [read $in]
close $in
set counts [join [lmap command $left_out {format "%s (%d)" $command [dict get $removed $command]}] ", "]
set clocks [join [lmap clock [all_clocks] {format "%s period %g ps" [get_name $clock] [get_property $clock period]}] ", "]
set header [string map [list @TOP@ $top @CORNER@ $corner @VOLTAGE@ $nominal(nom_voltage) \
    @TEMPERATURE@ $nominal(nom_temperature) @SPEF@ [file tail $spef] @COUNTS@ $counts \
    @MODE@ $described @SDC@ [file tail $sdc_source] @CLOCKS@ $clocks] {/*
 * @TOP@ timing model at the @CORNER@ corner (@VOLTAGE@ V, @TEMPERATURE@ C), @MODE@.
 * Clocks: @CLOCKS@.
 * Written from the routed layout with the parasitics of @SPEF@, which serve every
 * corner, and from the constraints of @SDC@ less these lines:
 * @COUNTS@.
 *
 * Derates: none. No arc includes the block's on-chip variation derate, the derate on
 * the memory macros' typical-only views or any clock uncertainty, so the top level
 * applies its own to every arc. No arc from or to a port passes through a memory macro.
 *
 * The clk and reg_clk pins carry the block's clock insertion delay as
 * min_clock_tree_path and max_clock_tree_path arcs.
 */
}]
foreach {pattern value} [list \
    {(\n\s*nom_process\s*:\s*)[^;]*;} "$nominal(nom_process);" \
    {(\n\s*nom_voltage\s*:\s*)[^;]*;} "$nominal(nom_voltage);" \
    {(\n\s*nom_temperature\s*:\s*)[^;]*;} "$nominal(nom_temperature);" \
    {(\n\s*voltage_map\s*\(\s*"?VDD"?\s*,\s*)[^)]*\);} "$nominal(nom_voltage));" \
    {(\n\s*comment\s*:\s*)"";} "\"$top at $corner, $described, without derates or clock uncertainty\";"] {
    if {![regsub $pattern $model "\\1$value" model]} {
        error "handoff: $raw_file lacks the attribute that $pattern names"
    }
}
set library_start [string first "library (" $model]
if {$library_start < 0} {
    error "handoff: $raw_file has no library group"
}
set model [string range $model 0 [expr {$library_start - 1}]]$header[string range $model $library_start end]
set out [open $lib_file w]
puts -nonewline $out $model
close $out
puts "handoff: wrote $lib_file at $nominal(nom_voltage) V and $nominal(nom_temperature) C, left out $counts"

if {$corner ne "SS" || $mode ne "func"} {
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
