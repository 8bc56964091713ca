source [file join [file dirname [info script]] setup.tcl]

read_db $layout_dir/1_floorplan.odb

set block [ord::get_db_block]
set_routing_layers -signal M2-M7

# supply nets
connect_supplies
set_voltage_domain -name Core -power VDD -ground VSS

# M9 pitch from the lane slices
set macros {}
set log_rams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
            lappend log_rams $inst
        }
    }
}
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set slice_width [expr {[microns [$core dx]] / [llength $log_rams]}]
set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
foreach inst $log_rams {
    set box [$inst getBBox]
    set west [expr {fmod([microns [$box xMin]] - $core_x0 + 0.001, $slice_width)}]
    set east [expr {fmod([microns [$box xMax]] - $core_x0 + $site_width, $slice_width)}]
    if {$west > 0.002 && $east > $site_width} {
        error "macro [$inst getName] stands on no slice boundary"
    }
}

# M9 carries the current down from the bumps and across the macros, whose own straps end at
# their halo. Straps under 0.5 um wide need only 0.04 um of space in the technology LEF, so
# M9 is filled with 0.42 um straps, the nets alternating, eight to each twelfth of a slice
# (a step of 0.623 um). The grid generator drops a strap that stands 0.06 um from its neighbour
# and keeps one at 0.12 um. Pairs of log columns meet on a slice boundary, which falls in a gap
# between two straps, and even the 8.4 um register file is crossed by six straps of each net.
set m9_pitch [expr {$slice_width / 12}]
set m9_step [expr {$m9_pitch / 8}]
set m9_width 0.42
set m9_offset [expr {$m9_step / 2}]

# M8 carries the current sideways from the bumps, so it fills every gap between two rails,
# the nets alternating. A strap over a rail would cut that rail off from M9, and 0.12 um
# keeps the rail vias' M8 pads 0.048 um clear of the straps.
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set m8_width 0.12
set m8_pitch [expr {2 * $row_height}]
set m8_spacing [expr {$row_height - $m8_width}]
set m8_offset [expr {$row_height / 2}]

# core grid
define_pdn_grid -name core_grid -voltage_domains Core -pins M9
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -followpins

# Only the first VDD strap and the third VSS strap of each twelfth of a slice take the rail
# stacks, as many as the grid had before, so the stacks block no more tracks on M3 to M7.
set rail_straps [dict create VDD 0 VSS 5]
dict for {net index} $rail_straps {
    add_pdn_stripe -grid core_grid -layer M9 -width $m9_width -pitch $m9_pitch \
        -offset [expr {$m9_offset + $index * $m9_step}] -nets $net
}
add_pdn_connect -grid core_grid -layers {M1 M2}

# Rails reach M9 through single-column stacks, which keep the vertical tracks under the
# straps open on M3 to M7. A cut pitch of 0.114 um on every stack keeps the V6 and V8
# cuts as far apart as the rule deck wants.
add_pdn_connect -grid core_grid -layers {M2 M9} -max_columns 1 -cut_pitch 0.114

# M8 and the other M9 straps are a grid of their own. In the grid of the rails, pdngen
# takes the rails beside the M8 straps for channels that it cannot repair, and stops.
# Its M9 straps are supply pins too, so a bump meets every strap of its net under it.
define_pdn_grid -name upper_grid -voltage_domains Core -pins M9
add_pdn_stripe -grid upper_grid -layer M8 -width $m8_width -spacing $m8_spacing \
    -pitch $m8_pitch -offset $m8_offset -starts_with POWER
for {set index 0} {$index < 8} {incr index} {
    set net [expr {$index % 2 == 0 ? "VDD" : "VSS"}]
    if {[dict get $rail_straps $net] == $index} {
        continue
    }
    add_pdn_stripe -grid upper_grid -layer M9 -width $m9_width -pitch $m9_pitch \
        -offset [expr {$m9_offset + $index * $m9_step}] -nets $net
}
add_pdn_connect -grid upper_grid -layers {M8 M9} -cut_pitch 0.114

# macro grids
# The core M8 stops at the macro halo, so each macro gets M8 straps of its own in the gaps
# between its M4 supply pins (pitch 0.768 um on the SRAM, 1.536 um on the register file).
# Four cut columns keep the M7 pads of the macro stacks under the 0.64 um limit.
define_pdn_grid -name ram_grid -voltage_domains Core -macro -cells fakeram_256x128 \
    -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid ram_grid -layer M8 -width 0.16 -spacing 0.224 -pitch 0.768 -offset 0.24 \
    -starts_with GROUND
add_pdn_connect -grid ram_grid -layers {M4 M9} -max_columns 4 -cut_pitch 0.114
add_pdn_connect -grid ram_grid -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name regfile_grid -voltage_domains Core -macro -cells fakeregfile_64x64 \
    -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid regfile_grid -layer M8 -width 0.4 -spacing 0.368 -pitch 1.536 -offset 0.48 \
    -starts_with GROUND
add_pdn_connect -grid regfile_grid -layers {M4 M9} -max_columns 4 -cut_pitch 0.114
add_pdn_connect -grid regfile_grid -layers {M8 M9} -cut_pitch 0.114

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
