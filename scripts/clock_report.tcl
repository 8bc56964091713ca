proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set clock_name [setting CLOCK_NAME clk]
set insertion_limit [setting CLOCK_INSERTION_PS 350]
set skew_limit [setting CLOCK_SKEW_PS 80]
set database [setting CLOCK_DB build/layout/final.odb]
set parasitics [setting CLOCK_SPEF build/layout/final_SS.spef]
set corners {SS TT FF}

# Only the functional mode is read, since both modes share the tree.
if {[catch {
    source flow/stage.tcl
    set modes [dict create func [dict get $modes func]]
    set ::clock_tree_built 1
    foreach file [list $database $parasitics] {
        if {$file ne "none" && ![file readable $file]} {
            error "cannot read $file"
        }
    }
    open_stage $database $corners
    if {$parasitics eq "none"} {
        estimate_parasitics -placement
    } else {
        read_spef $parasitics
    }
    read_constraints
    if {[llength [get_clocks -quiet $clock_name]] == 0} {
        error "no clock $clock_name"
    }
} message]} {
    puts "clock_report: $message"
    exit 2
}

# registers and macros on the clock
set sinks {}
foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
}
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {![get_property $pin is_clock]} continue
        if {$clock_name in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
            dict set sinks [get_full_name $pin] $pin
            lappend macros [get_full_name $pin]
        }
    }
}
if {[dict size $sinks] == 0} {
    puts "clock_report: no clock pin of a register or macro on $clock_name"
    exit 2
}

# Each sink's latency is the middle of its early and late arrival of the
# rising edge, which takes the symmetric timing derates out again. The derated
# spread, from the earliest early to the latest late arrival, is printed beside it.
set head "($clock_name ^) r "
set failed 0
set table [format "%-6s %6s %6s %9s %9s %9s %9s %9s %9s %9s" \
    corner sinks macros min_ps mean_ps max_ps skew_ps spread_ps macro_min macro_max]
foreach corner $corners {
    set scene func_[string tolower $corner]
    set latency {}
    set earliest {}
    set latest {}
    dict for {name pin} $sinks {
        with_output_to_variable text {
            report_arrival -scene $scene -digits 3 $pin
        }
        set at [string first $head $text]
        if {$at < 0} continue
        if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
            dict set latency $name [expr {($early + $late) / 2.0}]
            lappend earliest $early
            lappend latest $late
        }
    }
    set unreached [expr {[dict size $sinks] - [dict size $latency]}]
    if {$unreached > 0} {
        puts "clock_report: $unreached sinks see no rising edge of $clock_name at $corner"
        set failed 1
    }
    if {[dict size $latency] == 0} continue

    set values [dict values $latency]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set macro_values [lmap name $macros {dict get $latency $name}]
    set macro_range {- -}
    if {[llength $macro_values]} {
        set macro_range [list [tcl::mathfunc::min {*}$macro_values] [tcl::mathfunc::max {*}$macro_values]]
    }
    set spread [expr {[tcl::mathfunc::max {*}$latest] - [tcl::mathfunc::min {*}$earliest]}]
    append table \n[format "%-6s %6d %6d %9.1f %9.1f %9.1f %9.1f %9.1f %9s %9s" $corner \
        [llength $values] [llength $macro_values] $low $mean $high [expr {$high - $low}] $spread \
        {*}[lmap value $macro_range {expr {$value eq "-" ? "-" : [format %.1f $value]}}]]

    set early [lrange [lsort -real -stride 2 -index 1 $latency] 0 1]
    set late [lrange [lsort -real -decreasing -stride 2 -index 1 $latency] 0 1]
    puts [format "%s earliest %s %.1f ps, latest %s %.1f ps" $corner {*}$early {*}$late]
    if {$high > $insertion_limit || $high - $low > $skew_limit} {
        set failed 1
    }
}

puts "\nclock $clock_name at [file tail $database], insertion limit $insertion_limit ps, skew limit $skew_limit ps"
puts $table
if {$failed} {
    puts "clock_report: FAIL"
    exit 1
}
puts "clock_report: pass"
