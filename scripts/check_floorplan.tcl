set tech_setup build/tech/tech.tcl
if {[info exists ::env(LAYOUT_TECH)]} {
    set tech_setup $::env(LAYOUT_TECH)
}
source $tech_setup

set def_file $::env(CHECK_DEF)
set stage $::env(CHECK_STAGE)
set chain_file [file join [file dirname $def_file] scan_chains.txt]
if {[info exists ::env(CHECK_CHAINS)]} {
    set chain_file $::env(CHECK_CHAINS)
}

# Tolerances: the outline ratio within 1 %, the starting utilization within half a point,
# log columns within one site of their slice boundary, chains within 10 % of each other.
set ratio_target 2.0
set ratio_tolerance 0.02
set utilization_target 52.0
set utilization_tolerance 0.5
set halo 1.0
set channel_least 4.5
set band_least 12.0
set counter_gap_least 10.0
set balance_limit 1.10
set chain_count 16

read_lef $TECH_LEF
foreach lef [concat $CELL_LEFS $MACRO_LEFS] {
    read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0
set checks 0

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc check {condition message} {
    incr ::checks
    if {![uplevel 1 [list expr $condition]]} {
        incr ::failures
        puts "check_floorplan: FAIL $message"
    }
}

proc layer_number {name} {
    return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set ratio [expr {double([$die dx]) / [$die dy]}]
check {abs($ratio - $ratio_target) <= $ratio_tolerance} \
    [format "outline is %.3f x %.3f um, a ratio of %.4f" [um [$die dx]] [um [$die dy]] $ratio]

if {$stage eq "floorplan"} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            continue
        }
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set utilization [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
    check {abs($utilization - $utilization_target) <= $utilization_tolerance} \
        [format "starting utilization is %.2f %%" $utilization]
}

# macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set lanes {}
foreach inst $macros {
    if {[regexp {lane(?:_|\\?\[)?([0-9]+)} [$inst getName] -> lane]} {
        dict lappend lanes $lane $inst
    } else {
        check 0 "macro [$inst getName] names no lane"
    }
}
set lane_count [dict size $lanes]
check {[llength $macros] == 2 * $lane_count} "[llength $macros] macros for $lane_count lanes"
set slice_width [expr {double([$core dx]) / max(1, $lane_count)}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Each pair of lanes puts its log columns back to back on their shared slice boundary:
# an even lane's at the east side of its slice in R0, an odd lane's at the west side in
# MY. The memories' pins are on their west edge in R0, so either way they face the
# lane's logic. The counter file stands beside its log column on the lane's side, in the
# same orientation, with the log's channel and room to route between them.
dict for {lane insts} $lanes {
    set slice_x0 [expr {[$core xMin] + $lane * $slice_width}]
    set slice_x1 [expr {$slice_x0 + $slice_width}]
    foreach inst $insts {
        set name [$inst getName]
        set box [$inst getBBox]
        set master_name [[$inst getMaster] getName]
        set orient [expr {$lane % 2 == 0 ? "R0" : "MY"}]
        set pin_side [expr {$orient eq "R0" ? "west" : "east"}]
        check {[$inst getOrient] eq $orient} "macro $name is [$inst getOrient], not $orient"
        check {[$box xMin] >= $slice_x0 - $site_width && [$box xMax] <= $slice_x1 + $site_width} \
            [format "macro %s at x = %.3f um lies outside lane %d's slice" $name [um [$box xMin]] $lane]
        switch $master_name {
            fakeram_256x128 {
                set log_box $box
                set column_edge [expr {$lane % 2 == 0 ? $slice_x1 : $slice_x0}]
                set boundary_x [expr {$lane % 2 == 0 ? [$box xMax] : [$box xMin]}]
                check {abs($boundary_x - $column_edge) <= $site_width} \
                    [format "log macro %s ends at x = %.3f um, off lane %d's slice boundary at %.3f um" \
                        $name [um $boundary_x] $lane [um $column_edge]]
            }
            fakeregfile_64x64 {
                set counter_box $box
            }
            default {
                check 0 "macro $name is a $master_name"
            }
        }

        # keep-out around the macro
        set grown [list [expr {[$box xMin] - round($halo * $dbu) + 1}] [expr {[$box yMin] - round($halo * $dbu) + 1}] \
            [expr {[$box xMax] + round($halo * $dbu) - 1}] [expr {[$box yMax] + round($halo * $dbu) - 1}]]
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            check {[$row_box xMax] <= [lindex $grown 0] || [$row_box xMin] >= [lindex $grown 2] ||
                   [$row_box yMax] <= [lindex $grown 1] || [$row_box yMin] >= [lindex $grown 3]} \
                "row [$row getName] lies within the halo of $name"
        }

        # channel on the pin side
        set channel 0
        foreach blockage [$block getBlockages] {
            set blockage_box [$blockage getBBox]
            if {$pin_side eq "east"} {
                set gap [expr {[$blockage_box xMin] - [$box xMax]}]
            } else {
                set gap [expr {[$box xMin] - [$blockage_box xMax]}]
            }
            if {[$blockage isSoft] && $gap >= 0 && $gap <= round(1.5 * $dbu) &&
                [$blockage_box dx] >= round($channel_least * $dbu) &&
                [$blockage_box yMin] <= [$box yMin] && [$blockage_box yMax] >= [$box yMax]} {
                set channel 1
            }
        }
        check $channel "macro $name has no channel on its pin side"
    }

    # The log memory stands alone between the bands: nothing above or below it.
    if {[info exists log_box] && [info exists counter_box]} {
        set least [expr {round((2 * $halo + $counter_gap_least) * $dbu)}]
        if {$lane % 2 == 0} {
            set gap [expr {[$log_box xMin] - [$counter_box xMax]}]
        } else {
            set gap [expr {[$counter_box xMin] - [$log_box xMax]}]
        }
        check {$gap >= $least} [format "lane %d's counter macro stands %.3f um from its log macro's pin side" $lane [um $gap]]
        set bands_least [expr {round($band_least * $dbu)}]
        check {[$log_box yMin] - [$core yMin] >= $bands_least && [$core yMax] - [$log_box yMax] >= $bands_least} \
            "lane $lane's log macro leaves under $band_least um for a register band"
    }
    unset -nocomplain log_box counter_box
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set macro_box [$macro getBBox]
        set margin [expr {round($halo * $dbu) - 1}]
        if {[$box xMax] > [$macro_box xMin] - $margin && [$box xMin] < [$macro_box xMax] + $margin &&
            [$box yMax] > [$macro_box yMin] - $margin && [$box yMin] < [$macro_box yMax] + $margin} {
            check 0 "cell [$inst getName] lies within the halo of [$macro getName]"
        }
    }
}

# pins
set die_width [$die dx]
set middle [expr {[$die xMin] + $die_width / 2}]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                check {[[$box getTechLayer] getName] eq "M9"} "supply pin $name is on [[$box getTechLayer] getName]"
            }
        }
        continue
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
        check 0 "port $name has no pin"
        continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [$box getTechLayer]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box yMin] <= [$die yMin]} {
        set edge south
    } elseif {[$box yMax] >= [$die yMax]} {
        set edge north
    } elseif {[$box xMin] <= [$die xMin]} {
        set edge west
    } else {
        set edge east
    }
    set expected ""
    set lane ""
    if {[regexp {^(rd_valid|rd_tag|rd_data)\[([0-9]+)\]$} $name -> bus bit]} {
        set expected south
        set lane [expr {$bit / [dict get {rd_valid 1 rd_tag 32 rd_data 288} $bus]}]
    } elseif {[regexp {^exp_data\[([0-9]+)\]$} $name -> bit]} {
        set expected north
        set lane [expr {$bit / 288}]
    } elseif {$name eq "clk"} {
        set expected south
        check {abs($x - $middle) <= $dbu} [format "clk is %.3f um from the middle of the south edge" [um [expr {$x - $middle}]]]
    } elseif {[regexp {^(fail_|reg_)} $name]} {
        set expected east
    } elseif {[regexp {^(rst_n|scan_)} $name]} {
        set expected west
    }
    check {$expected ne ""} "port $name belongs to no edge"
    check {$expected eq "" || $edge eq $expected} "port $name is on the $edge edge, not the $expected edge"
    if {$lane ne ""} {
        set from [expr {[$core xMin] + $lane * $slice_width - $site_width}]
        set to [expr {[$core xMin] + ($lane + 1) * $slice_width + $site_width}]
        check {$x >= $from && $x <= $to} [format "port %s at x = %.3f um lies outside lane %d" $name [um $x] $lane]
    }
    set direction [$layer getDirection]
    check {$edge in {east west} ? $direction eq "HORIZONTAL" : $direction eq "VERTICAL"} \
        "port $name on the $edge edge is on [$layer getName], which runs [string tolower $direction]"
    check {[$layer getRoutingLevel] >= [layer_number M1] && [$layer getRoutingLevel] <= [layer_number M7]} \
        "port $name is on [$layer getName]"
}

# supply layers
foreach net_name [expr {$stage eq "place" ? {VDD VSS} : {}}] {
    set net [$block findNet $net_name]
    check {$net ne "NULL"} "supply net $net_name is missing"
    if {$net eq "NULL"} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                continue
            }
            set layer_name [[$wire getTechLayer] getName]
            set shape [$wire getWireShapeType]
            if {$shape eq "STRIPE"} {
                check {$layer_name in {M8 M9}} "a $net_name strap runs on $layer_name"
            } elseif {$shape eq "FOLLOWPIN"} {
                check {$layer_name in {M1 M2}} "a $net_name rail runs on $layer_name"
            }
        }
    }
}

# signal layers, in the flow's settings and in any wire
set settings 0
foreach script [glob -nocomplain flow/*.tcl] {
    set handle [open $script]
    foreach line [split [read $handle] \n] {
        if {![regexp {^\s*set_routing_layers\s} $line]} {
            continue
        }
        incr settings
        foreach {match option range} [regexp -all -inline -- {-(signal|clock)\s+(\S+)} $line] {
            set top [lindex [split $range -] end]
            check {[layer_number $top] <= [layer_number M7]} "$script routes $option nets up to $top"
        }
    }
    close $handle
}
check {$settings > 0} "no flow script sets the routing layers"

if {$stage eq "place"} {
    # scan flip-flops only
    set scan_enable [[$block findBTerm scan_en] getNet]
    set flops {}
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        check {![regexp {^(DFF|SDFL)} $master_name]} "register [$inst getName] is a $master_name"
        if {[regexp {^SDFH} $master_name]} {
            lappend flops $inst
        }
    }

    # Walks a net forward through buffers and inverters, and returns the pins it reaches
    # with their polarity.
    proc fan_out {net} {
        set reached {}
        set nets [list [list $net 0]]
        set seen {}
        while {[llength $nets] > 0} {
            set nets [lassign $nets item]
            lassign $item net inverted
            if {[dict exists $seen [$net getId]]} {
                continue
            }
            dict set seen [$net getId] 1
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} {
                    lappend reached [list port [$bterm getName] $inverted]
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master_name [[$inst getMaster] getName]
                if {[regexp {^(BUF|HB|INV)} $master_name]} {
                    set flip [regexp {^INV} $master_name]
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend nets [list [$out getNet] [expr {$inverted ^ $flip}]]
                        }
                    }
                } else {
                    lappend reached [list $iterm [[$iterm getMTerm] getName] $inverted]
                }
            }
        }
        return $reached
    }

    set enabled {}
    foreach item [fan_out $scan_enable] {
        lassign $item iterm pin inverted
        if {$pin eq "SE" && !$inverted} {
            dict set enabled [[$iterm getInst] getId] 1
        }
    }
    set unenabled 0
    foreach inst $flops {
        if {![dict exists $enabled [$inst getId]]} {
            incr unenabled
        }
    }
    check {$unenabled == 0} "$unenabled scan flip-flops have no scan enable"

    # clock domains
    set register_domain {}
    foreach item [fan_out [[$block findBTerm reg_clk] getNet]] {
        lassign $item iterm pin inverted
        if {$iterm eq "port"} {
            continue
        }
        if {[regexp {^ICG} [[[$iterm getInst] getMaster] getName]]} {
            foreach gated [fan_out [[[$iterm getInst] findITerm GCLK] getNet]] {
                lassign $gated gated_iterm gated_pin
                if {$gated_iterm ne "port" && $gated_pin eq "CLK"} {
                    dict set register_domain [[$gated_iterm getInst] getName] 1
                }
            }
        } elseif {$pin eq "CLK"} {
            dict set register_domain [[$iterm getInst] getName] 1
        }
    }

    # chains as written
    set listed {}
    set handle [open $chain_file]
    while {[gets $handle line] >= 0} {
        if {[regexp {^chain ([0-9]+) } $line -> chain]} {
            dict set listed $chain {}
        } elseif {[string trim $line] ne ""} {
            dict lappend listed $chain [string trim $line]
        }
    }
    close $handle
    check {[dict size $listed] == $chain_count} "[dict size $listed] chains listed, not $chain_count"

    # chains as wired
    set lengths {}
    set lockups 0
    dict for {chain names} $listed {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set order {}
        set ended 0
        while {!$ended && [llength $order] <= [llength $names] + 1} {
            set next {}
            foreach item [fan_out $net] {
                lassign $item iterm pin
                if {$iterm eq "port" && $pin eq "scan_out\[$chain\]"} {
                    lappend next port
                } elseif {$iterm ne "port" && ($pin eq "SI" || ($pin eq "D" && [regexp {^DLL} [[[$iterm getInst] getMaster] getName]]))} {
                    lappend next [$iterm getInst]
                }
            }
            if {[llength $next] != 1} {
                check 0 "chain $chain branches or stops after [llength $order] cells"
                break
            }
            set inst [lindex $next 0]
            if {$inst eq "port"} {
                set ended 1
                break
            }
            lappend order [$inst getName]
            set output [expr {[regexp {^DLL} [[$inst getMaster] getName]] ? "Q" : "QN"}]
            set net [[$inst findITerm $output] getNet]
            if {$net eq "NULL"} {
                check 0 "chain $chain stops at [$inst getName]"
                break
            }
        }
        check $ended "chain $chain does not reach scan_out\[$chain\]"
        check {$order eq $names} "chain $chain as wired differs from $chain_file"

        # domains along the chain
        set flop_count 0
        set behind_lockup 0
        foreach name $order {
            set inst [$block findInst $name]
            if {[regexp {^DLL} [[$inst getMaster] getName]]} {
                incr lockups
                set behind_lockup 1
                continue
            }
            incr flop_count
            check {[dict exists $register_domain $name] == $behind_lockup} \
                "chain $chain holds $name [expr {$behind_lockup ? "behind" : "ahead of"}] the lockup latch"
        }
        lappend lengths $flop_count

        # no chain ends on a synchronizer's first stage
        if {[llength $order] > 0} {
            set last [$block findInst [lindex $order end]]
            set driver [[[$last findITerm D] getNet] getFirstOutput]
            if {$driver ne "NULL" && $driver ne ""} {
                set source [[$driver getInst] getName]
                if {[regexp {^SDFH} [[[$driver getInst] getMaster] getName]]} {
                    check {[dict exists $register_domain $source] == [dict exists $register_domain [$last getName]]} \
                        "chain $chain ends on [$last getName], the first stage of a synchronizer"
                }
            }
        }
    }
    check {$lockups == 1} "$lockups lockup latches in the chains"
    set chained [tcl::mathop::+ {*}$lengths]
    check {$chained == [llength $flops]} "$chained of [llength $flops] scan flip-flops are in chains"
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    check {$longest <= $balance_limit * $shortest} "chains run from $shortest to $longest flip-flops"
    puts "check_floorplan: chains of $shortest to $longest flip-flops, [llength $flops] in all"
}

if {$failures > 0} {
    puts "check_floorplan: $failures of $checks checks failed on $def_file"
    exit 1
}
puts "check_floorplan: $checks checks passed on $def_file"
