source flow/stage.tcl

set database $::env(CORRELATION_DB)
set flow_spef $::env(CORRELATION_FLOW_SPEF)
set other_spef $::env(CORRELATION_OTHER_SPEF)
set table $::env(CORRELATION_TABLE)
set window 40

set ::clock_tree_built 1
open_stage $database FF

proc endpoint_slacks {scene window} {
    with_output_to_variable text {
        report_checks -path_delay min -scene $scene -group_path_count 100000 -endpoint_path_count 1 \
            -format end -slack_max $window -digits 2
    }
    set found {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+) \(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)} $line -> endpoint slack]} {
            dict set found $endpoint $slack
        }
    }
    return $found
}

set results {}
foreach {name spef} [list flow $flow_spef other $other_spef] {
    read_spef $spef
    read_constraints
    foreach mode {func shift} {
        dict set results $name $mode [endpoint_slacks ${mode}_ff $window]
    }
}

set out [open $table w]
puts $out "mode endpoint flow_ps other_ps"
foreach mode {func shift} {
    set flow [dict get $results flow $mode]
    set other [dict get $results other $mode]
    foreach endpoint [lsort -unique [concat [dict keys $flow] [dict keys $other]]] {
        set a [expr {[dict exists $flow $endpoint] ? [dict get $flow $endpoint] : "NA"}]
        set b [expr {[dict exists $other $endpoint] ? [dict get $other $endpoint] : "NA"}]
        puts $out "$mode $endpoint $a $b"
    }
}
close $out
puts "hold_correlation: wrote $table"
