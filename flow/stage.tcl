set tech_setup build/tech/tech.tcl
if {[info exists ::env(LAYOUT_TECH)]} {
    set tech_setup $::env(LAYOUT_TECH)
}
source $tech_setup

set layout_dir build/layout
if {[info exists ::env(LAYOUT_DIR)]} {
    set layout_dir $::env(LAYOUT_DIR)
}

if {[info exists ::env(LAYOUT_THREADS)]} {
    set_thread_count $::env(LAYOUT_THREADS)
}

set modes [dict create func constraints/fce_wide_func.sdc shift constraints/fce_wide_shift.sdc]
foreach mode [dict keys $modes] {
    set variable [string toupper $mode]_SDC
    if {[info exists ::env($variable)]} {
        dict set modes $mode $::env($variable)
    }
}
set ::clock_tree_built 0

# options of hold repair that only the router in use takes come from the tools include
set hold_options {}
if {[info exists ::env(HOLD_REPAIR_ARGS)]} {
    set hold_options $::env(HOLD_REPAIR_ARGS)
}

# libraries, database and scenes
proc open_stage {odb corners} {
    set files {}
    foreach corner $corners {
        lappend files {*}[set ::LIBS_$corner]
    }
    foreach file [lsort -unique $files] {
        read_liberty $file
    }
    read_db $odb
    source $::SETRC
    set_dont_use $::DONT_USE

    read_constraints
    dict for {mode sdc} $::modes {
        foreach corner $corners {
            define_scene ${mode}_[string tolower $corner] -mode $mode -liberty [set ::LIBS_$corner]
        }
    }
}

# The port budgets follow the mean clock arrival, so the constraints are read
# again whenever the tree or the parasitics have changed.
proc read_constraints {} {
    dict for {mode sdc} $::modes {
        read_sdc -mode $mode $sdc
        if {$::clock_tree_built} {
            set_mode $mode
            set_propagated_clock [all_clocks]
        }
    }
    set_mode [lindex [dict keys $::modes] 0]
}

proc report_stage {name} {
    set text [format "%-10s %10s %12s %10s %12s\n" scene setup_wns setup_tns hold_wns hold_tns]
    foreach scene [sta::scenes] {
        set scene [$scene name]
        append text [format "%-10s %10.1f %12.1f %10.1f %12.1f\n" $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
    append text "slew violations [sta::max_slew_violation_count]\n"
    append text "capacitance violations [sta::max_capacitance_violation_count]\n"
    append text "fanout violations [sta::max_fanout_violation_count]\n"
    puts $text

    with_output_to_variable details {
        report_design_area
        report_clock_skew
        report_clock_latency
        report_checks -path_delay max -group_path_count 5 -format end
        report_checks -path_delay min -group_path_count 5 -format end
        report_checks -path_delay max -fields {slew capacitance fanout} -digits 1
        report_checks -path_delay min -digits 1
    }
    set out [open $::layout_dir/$name.rpt w]
    puts $out $text$details
    close $out
}
