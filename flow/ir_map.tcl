source [file join [file dirname [info script]] stage.tcl]

set stage $::env(IR_STAGE)
set work_dir $layout_dir/ir_$stage
if {[info exists ::env(IR_BUMP_SHIFT)]} {
    append work_dir _shift$::env(IR_BUMP_SHIFT)
}
file mkdir $work_dir

# power follows the functional mode alone
set modes [dict create func [dict get $modes func]]
open_stage $layout_dir/$stage.odb TT
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# parasitics
set spef $layout_dir/final_TT.spef
if {$stage eq "final" && [file exists $spef]} {
    set ::clock_tree_built 1
    read_spef $spef
    read_constraints
} else {
    if {[llength [get_cells -quiet -filter "ref_name =~ BUFx*f_ASAP7*"]] > 0 && $stage ne "4_place"} {
        set ::clock_tree_built 1
        read_constraints
    }
    estimate_parasitics -placement
}

# activity
# A gate-level run of the workload gives each net its toggle rate. Without one,
# the analysis takes one global rate and says so in its summary.
if {[info exists ::env(IR_VCD)]} {
    read_vcd -scope $::env(IR_VCD_SCOPE) $::env(IR_VCD)
    set activity "workload VCD $::env(IR_VCD)"
} elseif {[info exists ::env(IR_ACTIVITY)]} {
    set_power_activity -global -activity $::env(IR_ACTIVITY) -duty 0.5
    set activity "estimate, global activity $::env(IR_ACTIVITY)"
} else {
    error "ir_map: give IR_VCD and IR_VCD_SCOPE, or IR_ACTIVITY for an estimate"
}

# macro powers
# Each memory draws its own Liberty power plus the rest of the specification's
# figure, as the limits give it.
set limits [open signoff/fce_wide.limits.toml]
set extra_mw [dict create]
foreach line [split [read $limits] \n] {
    if {[regexp {^macro_mw\.(\S+)\s*=\s*([0-9.]+)} $line -> master value]} {
        dict set extra_mw $master $value
    }
}
close $limits
set macro_mw 0.0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $extra_mw $master]} {
        continue
    }
    with_output_to_variable text {
        report_power -instances [get_cells [$inst getName]] -digits 8
    }
    set own_w ""
    foreach line [split $text \n] {
        if {[llength $line] == 5 && [lindex $line end] eq [string map {\\ {}} [$inst getName]]} {
            set own_w [lindex $line 3]
        }
    }
    if {$own_w eq ""} {
        error "ir_map: no power found for [$inst getName]"
    }
    set watts [expr {$own_w + [dict get $extra_mw $master] / 1000.0}]
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set macro_mw [expr {$macro_mw + 1000 * $watts}]
}

with_output_to_variable text {
    report_power
}
set total_mw ""
foreach line [split $text \n] {
    if {[lindex $line 0] eq "Total" && [llength $line] >= 5} {
        set total_mw [expr {1000 * [lindex $line 4]}]
    }
}

# sheet resistance in ohm per square and cut resistance in ohm, M1 to M9
# The technology LEF has none. These are the figures that the sign-off
# analysis applies, with M8 and M9 as resistive as M7.
set resistance {
    M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
    M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401
}
dict for {layer ohms} $resistance {
    [$tech findLayer $layer] setResistance $ohms
}

# bumps and supplies
# The straps are those of the grid stage, which later stages leave alone.
set corner_volts 0.7
set bump_shift 0
if {[info exists ::env(IR_BUMP_SHIFT)]} {
    set bump_shift $::env(IR_BUMP_SHIFT)
}
exec python3 scripts/bump_sites.py $layout_dir/2_pdn.def $work_dir/VDD.loc VDD $corner_volts $bump_shift
exec python3 scripts/bump_sites.py $layout_dir/2_pdn.def $work_dir/VSS.loc VSS 0 $bump_shift
set_pdnsim_net_voltage -net VDD -voltage $corner_volts
set_pdnsim_net_voltage -net VSS -voltage 0

foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $work_dir/$net.loc -voltage_file $work_dir/$net.voltage.csv \
        -enable_em -em_outfile $work_dir/$net.current.csv
}

set summary [open $work_dir/summary.txt w]
puts $summary "stage $stage"
puts $summary "activity $activity"
puts $summary [format "power_mw %.2f" $total_mw]
puts $summary [format "macro_mw %.2f" $macro_mw]
puts $summary "supply_v $corner_volts"
puts $summary "bump_shift_um $bump_shift"
close $summary
puts "ir_map: power [format %.1f $total_mw] mW, macros [format %.1f $macro_mw] mW, results in $work_dir"
