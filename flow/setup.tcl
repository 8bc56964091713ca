set tech_setup build/tech/tech.tcl
if {[info exists ::env(LAYOUT_TECH)]} {
    set tech_setup $::env(LAYOUT_TECH)
}
source $tech_setup

set layout_dir build/layout
if {[info exists ::env(LAYOUT_DIR)]} {
    set layout_dir $::env(LAYOUT_DIR)
}
file mkdir $layout_dir

set netlist build/synth/fce_wide_top.v
if {[info exists ::env(LAYOUT_NETLIST)]} {
    set netlist $::env(LAYOUT_NETLIST)
}

set func_sdc constraints/fce_wide_func.sdc
if {[info exists ::env(FUNC_SDC)]} {
    set func_sdc $::env(FUNC_SDC)
}

if {[info exists ::env(LAYOUT_THREADS)]} {
    set_thread_count $::env(LAYOUT_THREADS)
}

# Port budgets count from ideal clocks until the tree is built.
set ::clock_tree_built 0

foreach lib $LIBS_SS {
    read_liberty $lib
}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
}

# Reads constraints and stops on any query in them that matches nothing, since such a
# constraint is silently dropped.
proc read_sdc_strictly {file} {
    set queries {get_cells get_ports get_pins get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::sdc_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::sdc_QUERY {*}$args]
            if {[llength $found] == 0 && "-quiet" ni $args} {
                lappend ::unmatched "QUERY $args"
            }
            return $found
        }]
    }
    set ::unmatched {}
    set status [catch {read_sdc $file} message]
    foreach query $queries {
        rename ::$query {}
        rename ::sdc_$query ::$query
    }
    if {$status} {
        error $message
    }
    if {[llength $::unmatched] > 0} {
        error "constraints in $file match nothing: [join $::unmatched {, }]"
    }
}
