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
        set setup [find_timing_paths -to $pin -path_delay max -scenes func_ss]
        set hold [find_timing_paths -to $pin -path_delay min -scenes func_ff]
        puts [format "changed_paths: %-42s %10.1f %10.1f" $name \
            [get_property [lindex $setup 0] slack] [get_property [lindex $hold 0] slack]]
    }
}
