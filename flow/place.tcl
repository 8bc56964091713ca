source [file join [file dirname [info script]] setup.tcl]

read_db $layout_dir/3_scan.odb
read_sdc_strictly $func_sdc
source $SETRC
set block [ord::get_db_block]
set_routing_layers -signal M2-M7
set_dont_use $DONT_USE

global_placement -timing_driven -density 0.62

# Spare groups go in after global placement, fixed, and before the chains are
# stitched, so that each spare flip-flop joins the chain of its strip.
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
foreach inst [$block getInsts] {
    if {[string match spare_*_sdff [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
connect_supplies

# port buffers and the scan enable tree
# Repair leaves a net under case analysis unbuffered, so scan_en is set free while the
# port buffers and the trees of high fanout are built, and held again for timing repair.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
buffer_ports

# A port whose net already drives several buffers gets no buffer of its own from
# buffer_ports, so it gets one here.
set port_buffer [get_full_name [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0]]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"} {
        continue
    }
    set loads [$net getITerms]
    if {[$bterm getName] in {clk reg_clk} || [llength $loads] == 0} {
        continue
    }
    if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        continue
    }
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer \
        -buffer_name "port_buffer_[$bterm getId]" -net_name "port_net_[$bterm getId]"
}

repair_design
detailed_placement
read_sdc_strictly $func_sdc

# timing
# Setup repair removes buffers that it finds of no use, port buffers too, which left
# an input port driving logic, so the port buffers are kept through it.
set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
            lappend port_buffers [get_cells [[$iterm getInst] getName]]
        }
    }
}
estimate_parasitics -placement
set_dont_touch $port_buffers
repair_timing -setup
unset_dont_touch $port_buffers
detailed_placement
check_placement
connect_supplies

# flow checks
set bare_ports {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk reg_clk}} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
            lappend bare_ports [$bterm getName]
            break
        }
    }
}
if {[llength $bare_ports] > 0} {
    error "ports without a buffer: [join $bare_ports { }]"
}

check_setup -unconstrained_endpoints -verbose > $layout_dir/4_place_unconstrained.rpt
if {[file size $layout_dir/4_place_unconstrained.rpt] > 0} {
    error "unconstrained endpoints, listed in $layout_dir/4_place_unconstrained.rpt"
}

set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr floating
        }
    }
}
if {$floating > 0} {
    error "$floating supply pins are unconnected"
}
check_power_grid -net VDD
check_power_grid -net VSS

set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach macro $macros {
    set box [$macro getBBox]
    lassign [$macro getLocation] x y
    if {[$macro getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
        error "macro [$macro getName] is [$macro getPlacementStatus]"
    }
    if {$x % $grid || $y % $grid} {
        error "macro [$macro getName] is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro [$macro getName] reaches outside the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $macro && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "macros [$macro getName] and [$other getName] overlap"
        }
    }
}

# reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance fanout} -digits 1 > $layout_dir/4_place_setup.rpt
with_output_to_variable summary {
    report_wns
    report_tns
    report_design_area
    report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end -digits 1
}
set out [open $layout_dir/4_place_summary.rpt w]
puts $out $summary
close $out
puts $summary

write_db $layout_dir/4_place.odb
write_def $layout_dir/4_place.def
write_verilog $layout_dir/placed.v
