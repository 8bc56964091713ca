source [file join [file dirname [info script]] setup.tcl]

read_lef $TECH_LEF
foreach lef [concat $CELL_LEFS $MACRO_LEFS] {
    read_lef $lef
}
read_verilog $netlist
link_design fce_wide_top
read_sdc_strictly $func_sdc

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# macros by lane
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    if {![regexp {lane(?:_|\\?\[)?([0-9]+)} [$inst getName] -> lane]} {
        error "macro [$inst getName] has no lane in its name"
    }
    switch [$master getName] {
        fakeram_256x128 {
            set log_ram($lane) $inst
        }
        fakeregfile_64x64 {
            set counter_ram($lane) $inst
        }
        default {
            error "macro [$inst getName] is of unknown kind [$master getName]"
        }
    }
}
set lane_count [array size log_ram]
for {set lane 0} {$lane < $lane_count} {incr lane} {
    if {![info exists log_ram($lane)] || ![info exists counter_ram($lane)]} {
        error "lane $lane lacks its log or counter macro"
    }
}
if {[array size counter_ram] != $lane_count} {
    error "[array size counter_ram] counter macros for $lane_count lanes"
}

# outline
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

foreach lib [[ord::get_db] getLibs] {
    foreach site [$lib getSites] {
        if {[$site getName] eq $SITE} {
            set site_width [microns [$site getWidth]]
            set row_height [microns [$site getHeight]]
        }
    }
}

# The outline was sized at 52% starting utilization from the first synthesis of the
# whole derivative (51,526 cells of 8,172.4 um2 and 6,554.2 um2 of macros), as a 2:1 die with a
# margin of four rows round the core, and frozen with the RTL. The core width is a whole
# number of quarter-lane site groups and its height a whole number of rows.
set margin [expr {4 * $row_height}]
set core_width 239.328
set core_height 118.260
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set core_x0 $margin
set core_y0 $margin

initialize_floorplan -site $SITE \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 [expr {$core_x0 + $core_width}] [expr {$core_y0 + $core_height}]]
source $PLATFORM_DIR/openRoad/make_tracks.tcl

puts [format "outline: cells %.1f um2, macros %.1f um2, %d lanes" $cell_area $macro_area $lane_count]
puts [format "outline: die %.3f x %.3f um (ratio %.4f), core %.3f x %.3f um" \
    $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height]
puts [format "outline: starting utilization %.2f %%" \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# macro columns
set halo 1.0
set channel 5.0
set m4_pitch [microns [[$tech findLayer M4] getPitch]]
set slice_width [expr {$core_width / $lane_count}]

# Macro origins sit on multiples of the M4 pitch, which puts their M4 pins on the M4 tracks.
proc on_m4 {value} {
    return [expr {floor($value / $::m4_pitch) * $::m4_pitch}]
}

# Places one macro with its pins facing the lane's logic, and keeps a channel on the
# pin side for the hold buffers of its inputs. The pins are on the west edge in R0.
proc place_facing {inst x y orient} {
    global block halo channel
    set master [$inst getMaster]
    set width [microns [$master getWidth]]
    set height [microns [$master getHeight]]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    if {$orient eq "R0"} {
        set channel_x [expr {$x - $halo - $channel}]
    } else {
        set channel_x [expr {$x + $width + $halo}]
    }
    set blockage [odb::dbBlockage_create $block [dbu $channel_x] [dbu $y] \
        [dbu [expr {$channel_x + $channel}]] [dbu [expr {$y + $height}]]]
    $blockage setSoft
    puts [format "macro %s: (%.3f, %.3f) %s" [$inst getName] $x $y $orient]
}

# The memories draw most of the power, so each pair of lanes puts its log columns back
# to back on the slice boundary that the pair shares, between two columns of bumps. An
# even lane's column stands at the east side of its slice in R0 and an odd lane's at the
# west side in MY. The log memory is 84 um tall and stands alone between the south and
# north register bands, since a counter file stacked in its column would leave the
# column almost no rows, and so no M8, beside it.
set log_height [microns [[$log_ram(0) getMaster] getHeight]]
set log_width [microns [[$log_ram(0) getMaster] getWidth]]
set counter_height [microns [[$counter_ram(0) getMaster] getHeight]]
set counter_width [microns [[$counter_ram(0) getMaster] getWidth]]
set log_y [on_m4 [expr {$core_y0 + ($core_height - $log_height) / 2}]]
set counter_y [on_m4 [expr {$core_y0 + ($core_height - $counter_height) / 2}]]

# Each counter file stands beside its log column on the lane's side, in the same
# orientation, so its pins face the lane's logic too and its update loop stays short.
# It faces the log memory's pin edge across a gap of 12 um, which holds the log's hold
# buffer channel and leaves the log pins behind the file room to route out. The
# arrangement trial places it across the slice instead (COUNTER_ARRANGEMENT=across),
# at the slice's far side, mirrored so that its pins face the lane's logic.
set log_gap 12.0
set arrangement beside
if {[info exists ::env(COUNTER_ARRANGEMENT)]} {
    set arrangement $::env(COUNTER_ARRANGEMENT)
}
if {$arrangement ni {beside across}} {
    error "unknown counter arrangement $arrangement"
}
puts "floorplan: counter files $arrangement"

for {set lane 0} {$lane < $lane_count} {incr lane} {
    set slice_x [expr {$core_x0 + $lane * $slice_width}]
    if {$lane % 2 == 0} {
        set log_x [expr {$core_x0 + floor(($slice_x + $slice_width - $log_width - $core_x0) / $site_width) * $site_width}]
        place_facing $log_ram($lane) $log_x $log_y R0
        if {$arrangement eq "across"} {
            set x [expr {$core_x0 + ceil(($slice_x + $halo - $core_x0) / $site_width) * $site_width}]
            place_facing $counter_ram($lane) $x $counter_y MY
            continue
        }
        set x [expr {$log_x - 2 * $halo - $log_gap - $counter_width}]
        set x [expr {$core_x0 + floor(($x - $core_x0) / $site_width) * $site_width}]
        place_facing $counter_ram($lane) $x $counter_y R0
    } else {
        place_facing $log_ram($lane) $slice_x $log_y MY
        if {$arrangement eq "across"} {
            set x [expr {$slice_x + $slice_width - $halo - $counter_width}]
            set x [expr {$core_x0 + floor(($x - $core_x0) / $site_width) * $site_width}]
            place_facing $counter_ram($lane) $x $counter_y R0
            continue
        }
        set x [expr {$slice_x + $log_width + 2 * $halo + $log_gap}]
        set x [expr {$core_x0 + ceil(($x - $core_x0) / $site_width) * $site_width}]
        place_facing $counter_ram($lane) $x $counter_y MY
    }
}

# pins
proc track_pitch {layer} {
    return [microns [[[ord::get_db_tech] findLayer $layer] getPitch]]
}

proc port_bits {name first count} {
    set bits {}
    for {set bit $first} {$bit < $first + $count} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Spreads the pins evenly over one stretch of an edge, taking as few of the given layers as
# keep six tracks between pins on the same layer.
proc place_edge_pins {names edge from to layers} {
    global die_width die_height
    set count [llength $names]
    set step [expr {($to - $from) / $count}]
    set used {}
    foreach layer $layers {
        lappend used $layer
        set fits 1
        foreach taken $used {
            if {$step * [llength $used] < 6 * [track_pitch $taken]} {
                set fits 0
            }
        }
        if {$fits} {
            break
        }
    }
    if {!$fits} {
        error "$count pins do not fit on the $edge edge from $from to $to um"
    }
    set index 0
    foreach name $names {
        set along [expr {$from + ($index + 0.5) * $step}]
        set layer [lindex $used [expr {$index % [llength $used]}]]
        switch $edge {
            south { set location [list $along 0] }
            north { set location [list $along $die_height] }
            west { set location [list 0 $along] }
            east { set location [list $die_width $along] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
    puts [format "pins: %d on the %s edge from %.1f to %.1f um on %s" $count $edge $from $to $used]
}

# Each pin is pulled onto its track on purpose, so the note for every one is left out.
suppress_message PPL 70

set corner_keepout 2.0
set clock_keepout 1.0
set middle [expr {$die_width / 2}]
place_pin -pin_name clk -layer M5 -location [list $middle 0] -force_to_die_boundary

for {set lane 0} {$lane < $lane_count} {incr lane} {
    set from [expr {max($corner_keepout, $core_x0 + $lane * $slice_width)}]
    set to [expr {min($die_width - $corner_keepout, $core_x0 + ($lane + 1) * $slice_width)}]
    set north_from $from
    set north_to $to
    if {$from < $middle + $clock_keepout && $to > $middle - $clock_keepout} {
        if {$middle - $from > $to - $middle} {
            set to [expr {$middle - $clock_keepout}]
        } else {
            set from [expr {$middle + $clock_keepout}]
        }
    }
    set south [concat [list "rd_valid\[$lane\]"] [port_bits rd_tag [expr {32 * $lane}] 32] \
        [port_bits rd_data [expr {288 * $lane}] 288]]
    place_edge_pins $south south $from $to {M3 M5 M7}
    place_edge_pins [port_bits exp_data [expr {288 * $lane}] 288] north $north_from $north_to {M3 M5 M7}
}

set east {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
    lappend east "fail_valid\[$lane\]"
    set east [concat $east [port_bits fail_class [expr {6 * $lane}] 6]]
    lappend east "fail_link\[$lane\]"
}
lappend east fail_stop reg_clk reg_rst_n reg_req reg_we
set east [concat $east [port_bits reg_addr 0 16] [port_bits reg_wdata 0 32] reg_ack [port_bits reg_rdata 0 32]]
place_edge_pins $east east $corner_keepout [expr {$die_height - $corner_keepout}] {M4 M6}

set west [list rst_n scan_en]
for {set chain 0} {$chain < 16} {incr chain} {
    lappend west "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_edge_pins $west west $corner_keepout [expr {$die_height - $corner_keepout}] {M4 M6}

foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        error "port [$bterm getName] has no place on the outline"
    }
}

# rows and taps
tapcell -distance 25 -tapcell_master $TAPCELL -endcap_master $TAPCELL \
    -halo_width_x $halo -halo_width_y $halo

write_db $layout_dir/1_floorplan.odb
write_def $layout_dir/1_floorplan.def
