source flow/stage.tcl

set database $::env(PATHS_DB)
set parasitics $::env(PATHS_SPEF)
set endpoints [split [string trim $::env(PATHS_ENDPOINTS)]]

set ::clock_tree_built 1
open_stage $database {SS FF}
read_spef $parasitics
read_constraints

# worst setup at SS and hold at FF of each changed endpoint, functional mode
puts [format "changed_paths: %-42s %10s %10s" endpoint setup_ss hold_ff]
foreach pattern $endpoints {
    foreach pin [get_pins $pattern] {
        set name [get_full_name $pin]
        set slacks {}
        foreach {delay scene} {max func_ss min func_ff} {
            set paths [find_timing_paths -to $pin -path_delay $delay -scenes $scene]
            # a tied input has no path
            lappend slacks [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
        }
        puts [format "changed_paths: %-42s %10s %10s" $name {*}$slacks]
    }
}
