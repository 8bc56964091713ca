source [file join [file dirname [info script]] setup.tcl]

read_db $layout_dir/1_floorplan.odb

set block [ord::get_db_block]
set_routing_layers -signal M2-M7

# supply nets
connect_supplies
set_voltage_domain -name Core -power VDD -ground VSS

# M9 pitch from the lane slices
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set lane_x {}
foreach inst $macros {
    lappend lane_x [microns [lindex [$inst getLocation] 0]]
}
set lane_x [lsort -real -unique $lane_x]
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set slice_width [expr {[microns [$core dx]] / [llength $lane_x]}]
foreach x $lane_x {
    if {abs(fmod($x - $core_x0 + 0.001, $slice_width)) > 0.002} {
        error "macro column at x = $x um is off the lane grid"
    }
}

# Each slice holds four pairs of M9 straps, and the first pair of every slice lies over the
# narrower register file, so that each macro is crossed by both nets.
set m9_pitch [expr {$slice_width / 4}]
set m9_width 1.6
set m9_spacing 1.6
set m9_offset 1.5

# M8 runs along the rails, so a wide strap would hide the rails beneath it from M9. The M8
# straps are therefore narrow and centred between two rails, clear of the rail vias.
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set m8_width 0.12
set m8_pitch [expr {20 * $row_height}]
set m8_spacing [expr {10 * $row_height - $m8_width}]
set m8_offset [expr {1.5 * $row_height}]

# core grid
define_pdn_grid -name core_grid -voltage_domains Core -pins M9
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M9 -width $m9_width -spacing $m9_spacing \
    -pitch $m9_pitch -offset $m9_offset -starts_with POWER
add_pdn_connect -grid core_grid -layers {M1 M2}

# Rails reach M9 through single-column stacks, which keep the vertical tracks under the
# straps open on M3 to M7. A cut pitch of 0.114 um on every stack keeps the V6 and V8
# cuts as far apart as the rule deck wants.
add_pdn_connect -grid core_grid -layers {M2 M9} -max_columns 1 -cut_pitch 0.114

# M8 is a grid of its own. In the grid of the rails, pdngen takes the rails beside the M8
# straps for channels that it cannot repair, and stops.
define_pdn_grid -name upper_grid -voltage_domains Core
add_pdn_stripe -grid upper_grid -layer M8 -width $m8_width -spacing $m8_spacing \
    -pitch $m8_pitch -offset $m8_offset -starts_with POWER
add_pdn_connect -grid upper_grid -layers {M8 M9} -cut_pitch 0.114

# macro grid
# Single-column stacks here too: a stack as wide as the M9 strap leaves M7 pads wider
# than the 0.64 um that the rule deck allows.
define_pdn_grid -name macro_grid -voltage_domains Core -macro \
    -cells {fakeram_256x64 fakeregfile_64x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macro_grid -layers {M4 M9} -max_columns 1 -cut_pitch 0.114

pdngen -failed_via_report $layout_dir/2_pdn_failed_vias.rpt

# every macro crossed by both nets
foreach inst $macros {
    set box [$inst getBBox]
    foreach net_name {VDD VSS} {
        set crossings 0
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
                    continue
                }
                if {[$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax]} {
                    incr crossings
                }
            }
        }
        if {$crossings == 0} {
            error "macro [$inst getName] has no $net_name strap across it"
        }
    }
}

# The kit gives M8 and M9 no resistance, which stops the grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1
check_power_grid -net VDD
check_power_grid -net VSS

write_db $layout_dir/2_pdn.odb
write_def $layout_dir/2_pdn.def
