set block [ord::get_db_block]
set db [ord::get_db]

# Each group lies within this reach of every row point that it covers, 2 um inside
# the 20 um target, which leaves room for the spread of the group's own cells.
set spare_reach 18.0
set bin_size 2.0

# kind, master, row of the pair, tie
set spare_mix {
    sdff    SDFHx1_ASAP7_75t_R  0 {}
    tielo   TIELOx1_ASAP7_75t_R 0 {}
    nor2x1  NOR2x1_ASAP7_75t_R  0 lo
    nor2x2  NOR2x2_ASAP7_75t_R  0 lo
    invx2   INVx2_ASAP7_75t_R   0 lo
    bufx4   BUFx4_ASAP7_75t_R   0 lo
    tiehi   TIEHIx1_ASAP7_75t_R 1 {}
    nand2x1 NAND2x1_ASAP7_75t_R 1 hi
    nand2x2 NAND2x2_ASAP7_75t_R 1 hi
    aoi22x1 AOI22x1_ASAP7_75t_R 1 hi
    oai22x1 OAI22x1_ASAP7_75t_R 1 hi
    xor2x2  XOR2x2_ASAP7_75t_R  1 lo
    invx4   INVx4_ASAP7_75t_R   1 lo
}

# register classes, in the order in which they are tried
set register_classes {
    {^u_top\.g_lane\\?\[([0-9]+)\\?\]\.u_lane\.s0_expected} expected
    {^u_top\.g_lane\\?\[([0-9]+)\\?\]\.u_lane\.s0_} received
    {^u_top\.g_lane\\?\[([0-9]+)\\?\]\.u_lane\.u_matrix} matrix
    {^u_top\.g_lane\\?\[([0-9]+)\\?\]\.u_lane\.s1_} compare
    {^u_top\.g_lane\\?\[([0-9]+)\\?\]\.u_lane\.} classify
    {^u_top\.g_lane\\?\[([0-9]+)\\?\]\.u_counters\.} counters
    {^u_top\.g_lane\\?\[([0-9]+)\\?\]\.u_log\.} log
    {^u_top\.u_stop\.} stop
    {^u_top\.u_regs\.} regs
    {^u_top\.u_regport\.} regport
}

proc register_class {name} {
    foreach {pattern class} $::register_classes {
        if {[regexp $pattern $name -> lane]} {
            if {[info exists lane] && $lane ne ""} {
                return "lane${lane}_$class"
            }
            return $class
        }
    }
    return top
}

# A spare flip-flop takes the clock of the logic around it: the lane's gated
# clock in a lane's pipeline, reg_clk in the register port, and clk elsewhere.
# Every lane gate is closed while the matrix copies are written, so a spare
# among them takes clk, as their own word gates do.
proc class_clock {class} {
    global block lane_gates
    if {[regexp {^lane([0-9]+)_(received|expected|compare|classify)$} $class -> lane]} {
        if {![dict exists $lane_gates $lane]} {
            error "spares: lane $lane has no clock gate"
        }
        set gate [dict get $lane_gates $lane]
        return [list [$gate getName] [[$gate findITerm GCLK] getNet]]
    }
    if {$class eq "regport"} {
        return [list reg_clk [[$block findBTerm reg_clk] getNet]]
    }
    return [list clk [[$block findBTerm clk] getNet]]
}

set lane_gates {}
foreach inst [$block getInsts] {
    if {[regexp {^u_top\.g_lane\\?\[([0-9]+)\\?\]\.u_lane\.u_gate\.u_icg$} [$inst getName] -> lane]} {
        dict set lane_gates $lane $inst
    }
}

# bins over the core
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set bins_x [expr {int(ceil(([microns [$core xMax]] - $core_x0) / $bin_size))}]
set bins_y [expr {int(ceil(([microns [$core yMax]] - $core_y0) / $bin_size))}]
set bin_count [expr {$bins_x * $bins_y}]

proc bin_of {x y} {
    set column [expr {min($::bins_x - 1, max(0, int(($x - $::core_x0) / $::bin_size)))}]
    set row [expr {min($::bins_y - 1, max(0, int(($y - $::core_y0) / $::bin_size)))}]
    return [expr {$row * $::bins_x + $column}]
}

proc bin_centre {bin} {
    set column [expr {$bin % $::bins_x}]
    set row [expr {$bin / $::bins_x}]
    return [list [expr {$::core_x0 + ($column + 0.5) * $::bin_size}] [expr {$::core_y0 + ($row + 0.5) * $::bin_size}]]
}

# row area: every bin that a row reaches must be covered
set demand [lrepeat $bin_count 0]
set row_segments {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set x0 [microns [$box xMin]]
    set x1 [microns [$box xMax]]
    set y0 [microns [$box yMin]]
    set y1 [microns [$box yMax]]
    lappend row_segments [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
    for {set y [expr {$y0 + 0.01}]} {$y < $y1} {set y [expr {$y + $bin_size / 2}]} {
        for {set x [expr {$x0 + 0.01}]} {$x < $x1} {set x [expr {$x + $bin_size / 2}]} {
            lset demand [bin_of $x $y] 1
        }
        lset demand [bin_of [expr {$x1 - 0.01}] $y] 1
    }
}

# A centre must have row area on all four sides and lie outside the channels that
# the floorplan keeps for the memories' hold buffers.
set candidate [lrepeat $bin_count 0]
for {set bin 0} {$bin < $bin_count} {incr bin} {
    set column [expr {$bin % $bins_x}]
    set row [expr {$bin / $bins_x}]
    if {$column == 0 || $row == 0 || $column == $bins_x - 1 || $row == $bins_y - 1} continue
    if {[lindex $demand $bin] && [lindex $demand [expr {$bin - 1}]] && [lindex $demand [expr {$bin + 1}]]
            && [lindex $demand [expr {$bin - $bins_x}]] && [lindex $demand [expr {$bin + $bins_x}]]} {
        lset candidate $bin 1
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    for {set x [expr {[microns [$box xMin]] - $bin_size}]} {$x <= [microns [$box xMax]] + $bin_size} {set x [expr {$x + $bin_size / 2}]} {
        for {set y [microns [$box yMin]]} {$y <= [microns [$box yMax]]} {set y [expr {$y + $bin_size / 2}]} {
            lset candidate [bin_of $x $y] 0
        }
    }
}

# placed logic and registers by bin
set cells_in_bin [lrepeat $bin_count 0]
set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set box [$inst getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set bin [bin_of $x $y]
    lset cells_in_bin $bin [expr {[lindex $cells_in_bin $bin] + 1}]
    if {[string match SDFH* [$master getName]]} {
        lappend registers [list $x $y [register_class [$inst getName]]]
    }
}

# bins within reach of a centre, as offsets
set steps [expr {int(floor($spare_reach / $bin_size)) - 1}]
set offsets {}
for {set dx -$steps} {$dx <= $steps} {incr dx} {
    set rest [expr {$steps - abs($dx)}]
    for {set dy -$rest} {$dy <= $rest} {incr dy} {
        lappend offsets $dx $dy
    }
}

proc reached {bin} {
    set column [expr {$bin % $::bins_x}]
    set row [expr {$bin / $::bins_x}]
    set found {}
    foreach {dx dy} $::offsets {
        set x [expr {$column + $dx}]
        set y [expr {$row + $dy}]
        if {$x < 0 || $y < 0 || $x >= $::bins_x || $y >= $::bins_y} continue
        lappend found [expr {$y * $::bins_x + $x}]
    }
    return $found
}

set uncovered $demand
proc gain {bin} {
    set count 0
    foreach other [reached $bin] {
        incr count [lindex $::uncovered $other]
    }
    return $count
}

proc take_centre {bin} {
    foreach other [reached $bin] {
        lset ::uncovered $other 0
    }
}

# Seeds: one group at the middle of each lane's received and expected bands, of
# each lane's counter and log units, of the stop unit, the register block and the
# register port, so that each has a group of its own.
set seed_classes {received expected counters log stop regs regport}
set centres {}
set labels {}
set by_class {}
foreach register $registers {
    lassign $register x y class
    dict lappend by_class $class [list $x $y]
}
foreach class [lsort [dict keys $by_class]] {
    if {[regsub {^lane[0-9]+_} $class {}] ni $seed_classes} continue
    set points [dict get $by_class $class]
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set mean_x [expr {$sum_x / [llength $points]}]
    set mean_y [expr {$sum_y / [llength $points]}]

    # the candidate nearest the middle, among bins that hold the class's registers
    set best ""
    set best_distance 1e9
    foreach point $points {
        set bin [bin_of {*}$point]
        if {![lindex $candidate $bin]} continue
        lassign [bin_centre $bin] x y
        set distance [expr {abs($x - $mean_x) + abs($y - $mean_y)}]
        if {$distance < $best_distance} {
            set best $bin
            set best_distance $distance
        }
    }
    if {$best eq "" || [lsearch -exact $centres $best] >= 0} continue
    lappend centres $best
    lappend labels $class
    take_centre $best

    # The register port gets a second group beside the first, so that a change
    # has two reg_clk flip-flops for a synchronizer.
    if {$class ne "regport"} continue
    lassign [bin_centre $best] first_x first_y
    set second ""
    set second_distance 1e9
    foreach point $points {
        set bin [bin_of {*}$point]
        if {![lindex $candidate $bin]} continue
        lassign [bin_centre $bin] x y
        if {abs($x - $first_x) + abs($y - $first_y) < 3 * $bin_size} continue
        set distance [expr {abs($x - $mean_x) + abs($y - $mean_y)}]
        if {$distance < $second_distance} {
            set second $bin
            set second_distance $distance
        }
    }
    if {$second ne ""} {
        lappend centres $second
        lappend labels $class
        take_centre $second
    }
}
set seeds [llength $centres]

# The rest by greedy cover: each next centre reaches the most row area still
# uncovered, and of equals the one with the most placed logic around it.
set logic_near [lrepeat $bin_count 0]
set gains [lrepeat $bin_count -1]
for {set bin 0} {$bin < $bin_count} {incr bin} {
    if {![lindex $candidate $bin]} continue
    set count 0
    foreach other [reached $bin] {
        incr count [lindex $cells_in_bin $other]
    }
    lset logic_near $bin $count
    lset gains $bin [gain $bin]
}
set reach_twice [expr {2 * $steps}]
while {1} {
    set best -1
    set best_score -1
    for {set bin 0} {$bin < $bin_count} {incr bin} {
        set value [lindex $gains $bin]
        if {$value <= 0} continue
        set score [expr {$value * 1000000 + [lindex $logic_near $bin]}]
        if {$score > $best_score} {
            set best $bin
            set best_score $score
        }
    }
    if {$best < 0} break
    lappend centres $best
    take_centre $best

    set column [expr {$best % $bins_x}]
    set row [expr {$best / $bins_x}]
    for {set y [expr {max(0, $row - $reach_twice)}]} {$y <= min($bins_y - 1, $row + $reach_twice)} {incr y} {
        for {set x [expr {max(0, $column - $reach_twice)}]} {$x <= min($bins_x - 1, $column + $reach_twice)} {incr x} {
            set bin [expr {$y * $bins_x + $x}]
            if {[lindex $candidate $bin]} {
                lset gains $bin [gain $bin]
            }
        }
    }
}
set left 0
foreach flag $uncovered {
    incr left $flag
}
if {$left > 0} {
    error "spares: $left bins of row area are beyond every centre"
}

# A centre of the cover whose row area the others reach as well is dropped, the
# latest first.
set reach_count [lrepeat $bin_count 0]
foreach centre $centres {
    foreach bin [reached $centre] {
        lset reach_count $bin [expr {[lindex $reach_count $bin] + 1}]
    }
}
for {set position [expr {[llength $centres] - 1}]} {$position >= $seeds} {incr position -1} {
    set centre [lindex $centres $position]
    set needed 0
    foreach bin [reached $centre] {
        if {[lindex $demand $bin] && [lindex $reach_count $bin] == 1} {
            set needed 1
            break
        }
    }
    if {$needed} continue
    foreach bin [reached $centre] {
        lset reach_count $bin [expr {[lindex $reach_count $bin] - 1}]
    }
    set centres [lreplace $centres $position $position]
}

# rows by height, for the cells of each group
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set occupied {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED} || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

# The first free stretch of the given width at this row height, searched outward
# from the wanted start one site at a time.
proc free_stretch {y start width} {
    set segments [lsearch -all -inline -exact -integer -index 0 $::row_segments $y]
    for {set step 0} {$step < 400} {incr step} {
        set shift [expr {($step % 2 ? -1 : 1) * (($step + 1) / 2) * $::site_width}]
        set x0 [expr {$start + $shift}]
        set x1 [expr {$x0 + $width}]
        set inside ""
        foreach segment $segments {
            lassign $segment -> segment_x0 segment_x1 orient
            if {$x0 >= $segment_x0 && $x1 <= $segment_x1 && ($x0 - $segment_x0) % $::site_width == 0} {
                set inside $orient
            }
        }
        if {$inside eq ""} continue
        set clear 1
        if {[dict exists $::occupied $y]} {
            foreach span [dict get $::occupied $y] {
                if {$x0 < [lindex $span 1] && [lindex $span 0] < $x1} {
                    set clear 0
                    break
                }
            }
        }
        if {$clear} {
            return [list $x0 $inside]
        }
    }
    return {}
}

set scan_enable [[$block findBTerm scan_en] getNet]
set scan_tie [$block findNet scan_tie_low]
if {$scan_tie eq "NULL"} {
    error "spares: the scan inputs' tie net is missing"
}

# groups
set record [open $layout_dir/spares.txt w]
set index 0
set spare_area 0
foreach centre $centres {
    lassign [bin_centre $centre] centre_x centre_y

    # A seed keeps its class. Any other group takes the class with the most
    # registers within reach.
    if {$index < $seeds} {
        set label [lindex $labels $index]
    } else {
        set counts {}
        foreach register $registers {
            lassign $register x y class
            if {abs($x - $centre_x) + abs($y - $centre_y) <= $spare_reach} {
                dict incr counts $class
            }
        }
        set label top
        set most 0
        foreach class [lsort [dict keys $counts]] {
            if {[dict get $counts $class] > $most} {
                set label $class
                set most [dict get $counts $class]
            }
        }
    }
    lassign [class_clock $label] clock_name clock_net
    set group [format "g%02d_%s" $index $label]

    # two rows next to the centre
    set base_y [expr {[dbu $core_y0] + int(([dbu $centre_y] - [dbu $core_y0]) / $row_height) * $row_height}]
    if {$base_y + 2 * $row_height > [$core yMax]} {
        set base_y [expr {$base_y - $row_height}]
    }
    set widths {0 0}
    foreach {kind master_name pair tie} $spare_mix {
        lset widths $pair [expr {[lindex $widths $pair] + [[$db findMaster $master_name] getWidth]}]
    }
    set placements {}
    foreach pair {0 1} {
        set y [expr {$base_y + $pair * $row_height}]
        set width [lindex $widths $pair]
        set start [expr {[dbu $centre_x] - $width / 2}]
        set start [expr {[$core xMin] + (($start - [$core xMin]) / $site_width) * $site_width}]
        set found [free_stretch $y $start $width]
        if {$found eq ""} {
            error "spares: no room for group $group at row height [microns $y]"
        }
        lappend placements $y {*}$found
        dict lappend occupied $y [list [lindex $found 0] [expr {[lindex $found 0] + $width}]]
    }

    set tie_nets [dict create \
        lo [odb::dbNet_create $block "spare_${group}_tie_low"] \
        hi [odb::dbNet_create $block "spare_${group}_tie_high"]]
    set next_x [list [lindex $placements 1] [lindex $placements 4]]
    puts $record [format "group %s %s %.3f %.3f %s" $group $label $centre_x $centre_y $clock_name]
    foreach {kind master_name pair tie} $spare_mix {
        set master [$db findMaster $master_name]
        set inst [odb::dbInst_create $block $master "spare_${group}_$kind"]
        set y [lindex $placements [expr {3 * $pair}]]
        set orient [lindex $placements [expr {3 * $pair + 2}]]
        $inst setOrient $orient
        $inst setLocation [lindex $next_x $pair] $y
        $inst setPlacementStatus FIRM
        lset next_x $pair [expr {[lindex $next_x $pair] + [$master getWidth]}]
        set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]

        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
            set pin [$mterm getName]
            set iterm [$inst findITerm $pin]
            if {$kind eq "tielo" || $kind eq "tiehi"} {
                if {[$mterm getIoType] eq "OUTPUT"} {
                    $iterm connect [dict get $tie_nets [string range $kind 3 end]]
                }
                continue
            }
            if {[$mterm getIoType] ne "INPUT"} continue
            if {$kind eq "sdff"} {
                switch $pin {
                    CLK { $iterm connect $clock_net }
                    SE { $iterm connect $scan_enable }
                    SI { $iterm connect $scan_tie }
                    default { $iterm connect [dict get $tie_nets lo] }
                }
            } else {
                $iterm connect [dict get $tie_nets $tie]
            }
        }

        # The chains are stitched to the flip-flops later, so they are held only
        # from then on.
        if {$kind ne "sdff"} {
            $inst setDoNotTouch 1
        }
        lassign [$inst getLocation] x y
        puts $record [format "  %s %s %d %d %s" [$inst getName] $master_name $x $y $orient]
    }
    incr index
}
close $record
connect_supplies

puts [format "spares: %d groups (%d seeded by register class, %d by cover), %d cells, %.1f um2" \
    $index $seeds [expr {$index - $seeds}] [expr {$index * [llength $spare_mix] / 4}] $spare_area]
