set tech_setup build/tech/tech.tcl
if {[info exists ::env(LAYOUT_TECH)]} {
    set tech_setup $::env(LAYOUT_TECH)
}
source $tech_setup

set def_file $::env(SPARE_DEF)
set record_file [file join [file dirname $def_file] spares.txt]
if {[info exists ::env(SPARE_RECORD)]} {
    set record_file $::env(SPARE_RECORD)
}

# A metal-only change names the pins that it reconnects. Those pins are held to
# nothing here, every other spare pin to the scheme.
set changed {}
if {[info exists ::env(SPARE_CHANGE)] && $::env(SPARE_CHANGE) ne ""} {
    set in [open $::env(SPARE_CHANGE)]
    foreach line [split [read $in] \n] {
        set line [string trim [regsub {#.*} $line {}]]
        if {$line eq ""} continue
        if {![regexp {^connect (\S+)/(\S+) \S+$} $line -> inst pin]} {
            puts "spare_check: FAIL unreadable change line: $line"
            exit 1
        }
        dict set changed "[string map {\\ {}} $inst]/$pin" 1
    }
    close $in
}

proc is_changed {inst pin} {
    return [dict exists $::changed "[string map {\\ {}} [$inst getName]]/$pin"]
}

# targets of the spare scheme
set reach_limit 20.0
set spread_limit 2.5
set share_least 1.0
set share_most 2.0
set kinds {
    sdff SDFH
    tielo TIELO
    tiehi TIEHI
    nand2x1 NAND2
    nand2x2 NAND2
    nor2x1 NOR2
    nor2x2 NOR2
    invx2 INV
    invx4 INV
    xor2x2 XOR2
    aoi22x1 AOI22
    oai22x1 OAI22
    bufx4 BUFx4
}

read_lef $TECH_LEF
foreach lef [concat $CELL_LEFS $MACRO_LEFS] {
    read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
    incr ::failures
    puts "spare_check: FAIL $message"
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list pin $iterm]
        }
    }
    return {}
}

# Follows a net back through the cells that the pattern names to the port or the
# cell that drives it, and counts the inverters on the way.
set inverters 0
proc source_of {net through} {
    set ::inverters 0
    for {set step 0} {$step < 64} {incr step} {
        if {$net eq "NULL"} {
            return {}
        }
        set driver [driver_of $net]
        if {[lindex $driver 0] ne "pin"} {
            return $driver
        }
        set inst [[lindex $driver 1] getInst]
        set master [[$inst getMaster] getName]
        if {![regexp $through $master]} {
            return $driver
        }
        if {[regexp {^(INV|CKINV)} $master]} {
            incr ::inverters
        }
        set net [[$inst findITerm A] getNet]
    }
    return {}
}

# record
if {![file exists $record_file]} {
    puts "spare_check: FAIL the placement record $record_file is missing"
    exit 1
}
set recorded {}
set planned_clock {}
set in [open $record_file]
foreach line [split [read $in] \n] {
    if {[regexp {^group (\S+) (\S+) \S+ \S+ (\S+)$} $line -> group label clock]} {
        dict set planned_clock $group [plain $clock]
    } elseif {[regexp {^  (\S+) (\S+) (-?[0-9]+) (-?[0-9]+) (\S+)$} $line -> name master x y orient]} {
        dict set recorded $name [list $master $x $y $orient]
    } elseif {[string trim $line] ne ""} {
        puts "spare_check: FAIL unreadable record line: $line"
        exit 1
    }
}
close $in
if {[dict size $recorded] == 0} {
    puts "spare_check: FAIL the placement record lists no spare"
    exit 1
}

# spares by group and kind
set pattern "^spare_(g\[0-9\]+_\[a-z0-9_\]+)_([join [dict keys $kinds] |])\$"
set groups {}
set spares {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {![regexp $pattern $name -> group kind]} {
        fail "$name is named as no spare of the scheme"
        continue
    }
    dict set groups $group $kind $inst
    dict set spares $name $inst
}
set by_kind {}
foreach group [lsort [dict keys $planned_clock]] {
    if {![dict exists $groups $group]} {
        fail "group $group is missing"
        continue
    }
    foreach {kind prefix} $kinds {
        if {![dict exists $groups $group $kind]} {
            fail "group $group has no $kind"
            continue
        }
        set master [[[dict get $groups $group $kind] getMaster] getName]
        if {![string match $prefix* $master]} {
            fail "[[dict get $groups $group $kind] getName] is a $master"
        }
        dict incr by_kind $kind
    }
}
foreach group [dict keys $groups] {
    if {![dict exists $planned_clock $group]} {
        fail "group $group is not in the placement record"
    }
}
puts "spare_check: [dict size $groups] groups, [dict size $spares] cells: [join [lmap {kind count} $by_kind {string cat "$kind $count"}] {, }]"

# unchanged since placement
set moved 0
dict for {name place} $recorded {
    lassign $place master x y orient
    if {![dict exists $spares $name]} {
        fail "$name was removed"
        continue
    }
    set inst [dict get $spares $name]
    if {[[$inst getMaster] getName] ne $master} {
        fail "$name was resized from $master to [[$inst getMaster] getName]"
    }
    lassign [$inst getLocation] now_x now_y
    if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient} {
        fail "$name moved from ($x, $y) $orient to ($now_x, $now_y) [$inst getOrient]"
        incr moved
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fail "$name is [$inst getPlacementStatus], not fixed"
    }
}
foreach name [dict keys $spares] {
    if {![dict exists $recorded $name]} {
        fail "$name was added after placement"
    }
}

# connections
set most_ties 0
dict for {group members} $groups {
    dict for {kind inst} $members {
        set name [$inst getName]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
            set pin [$mterm getName]
            set net [$iterm getNet]
            if {[is_changed $inst $pin]} continue
            if {[$mterm getIoType] eq "INPUT"} {
                if {$net eq "NULL"} {
                    fail "$name/$pin is open"
                    continue
                }
                switch -- "$kind/$pin" {
                    sdff/CLK {
                        set root [source_of $net {^(BUF|INV|CKINV)}]
                        if {$::inverters % 2} {
                            fail "$name/CLK takes its clock inverted"
                        }
                        set found [expr {[lindex $root 0] eq "port" ? [lindex $root 1] : ([lindex $root 0] eq "pin" ? [[[lindex $root 1] getInst] getName] : "")}]
                        if {[plain $found] ne [dict get $planned_clock $group]} {
                            fail "$name/CLK is clocked from '[plain $found]', planned [dict get $planned_clock $group]"
                        }
                    }
                    sdff/SE {
                        if {[source_of $net {^(BUF|HB|INV)}] ne {port scan_en} || $::inverters % 2} {
                            fail "$name/SE is not on scan_en"
                        }
                    }
                    sdff/SI {
                        set root [source_of $net {^(BUF|HB)}]
                        if {[lindex $root 0] eq "port"} {
                            set ok [string match scan_in* [lindex $root 1]]
                        } elseif {[lindex $root 0] eq "pin"} {
                            set ok [regexp {^(SDFH|DLL)} [[[[lindex $root 1] getInst] getMaster] getName]]
                        } else {
                            set ok 0
                        }
                        if {!$ok} {
                            fail "$name/SI is not on a scan chain"
                        }
                    }
                    default {
                        set driver [driver_of $net]
                        set tie_name ""
                        if {[lindex $driver 0] eq "pin"} {
                            set tie_name [[[lindex $driver 1] getInst] getName]
                        }
                        if {![regexp "^spare_${group}_tie(lo|hi)\$" $tie_name]} {
                            fail "$name/$pin is on [$net getName], not on a tie cell of its group"
                        }
                    }
                }
                continue
            }

            # outputs: unloaded, but a tie cell's own group and the flip-flop's chain
            if {$net eq "NULL"} continue
            set loads [lsearch -all -inline -not -exact [$net getITerms] $iterm]
            if {$kind in {tielo tiehi}} {
                set most_ties [expr {max($most_ties, [llength $loads])}]
                foreach load $loads {
                    if {[is_changed [$load getInst] [[$load getMTerm] getName]]} continue
                    if {![string match spare_${group}_* [[$load getInst] getName]]} {
                        fail "$name drives [[$load getInst] getName]/[[$load getMTerm] getName], outside its group"
                    }
                }
                if {[llength [$net getBTerms]] > 0} {
                    fail "$name drives a port"
                }
            } elseif {$kind eq "sdff"} {
                if {[llength [$net getBTerms]] > 0} {
                    fail "$name/QN ends a chain at a port"
                }
                set pending $loads
                while {[llength $pending] > 0} {
                    set pending [lassign $pending load]
                    set load_inst [$load getInst]
                    set load_master [[$load_inst getMaster] getName]
                    set load_pin [[$load getMTerm] getName]
                    if {[is_changed $load_inst $load_pin]} continue
                    if {([string match SDFH* $load_master] && $load_pin eq "SI") || ([string match DLL* $load_master] && $load_pin eq "D")} {
                        continue
                    }
                    if {[regexp {^(BUF|HB)} $load_master]} {
                        set next [[$load_inst findITerm Y] getNet]
                        if {$next ne "NULL" && [llength [$next getBTerms]] > 0} {
                            fail "$name/QN ends a chain at a port"
                        }
                        if {$next ne "NULL"} {
                            lappend pending {*}[lsearch -all -inline -not -exact [$next getITerms] [$load_inst findITerm Y]]
                        }
                        continue
                    }
                    fail "$name/QN reaches [$load_inst getName]/$load_pin, which is no scan input"
                }
            } elseif {[llength $loads] > 0 || [llength [$net getBTerms]] > 0} {
                fail "$name/$pin is loaded"
            }
        }
    }
}
puts "spare_check: tie cells drive $most_ties spare inputs at most"

# reach of the groups
set centres {}
set flops {}
set widest 0.0
set widest_cell ""
dict for {group members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    dict for {kind inst} $members {
        lassign [centre_of $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set mean_x [expr {$sum_x / [dict size $members]}]
    set mean_y [expr {$sum_y / [dict size $members]}]
    lappend centres [list $group $mean_x $mean_y]
    dict for {kind inst} $members {
        lassign [centre_of $inst] x y
        set spread [expr {abs($x - $mean_x) + abs($y - $mean_y)}]
        if {$spread > $widest} {
            set widest $spread
            set widest_cell [$inst getName]
        }
        if {$kind eq "sdff"} {
            lappend flops [list $group $x $y]
        }
    }
}
puts [format "spare_check: every spare lies within %.2f um of its group's centre (farthest %s), limit %.1f um" \
    $widest $widest_cell $spread_limit]
if {$widest > $spread_limit} {
    fail [format "%s lies %.2f um from its group's centre" $widest_cell $widest]
}
set worst 0.0
set worst_cell ""
set worst_flop 0.0
set cell_area 0.0
set spare_area 0.0
set counted 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
            || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
        continue
    }
    incr counted
    lassign [centre_of $inst] x y
    set nearest 1e9
    foreach centre $centres {
        set distance [expr {abs($x - [lindex $centre 1]) + abs($y - [lindex $centre 2])}]
        if {$distance < $nearest} {
            set nearest $distance
        }
    }
    if {$nearest > $worst} {
        set worst $nearest
        set worst_cell [$inst getName]
    }
    set nearest 1e9
    foreach flop $flops {
        set distance [expr {abs($x - [lindex $flop 1]) + abs($y - [lindex $flop 2])}]
        if {$distance < $nearest} {
            set nearest $distance
        }
    }
    if {$nearest > $worst_flop} {
        set worst_flop $nearest
    }
}
puts [format "spare_check: every one of %d standard cells lies within %.2f um of a group's centre (farthest %s), limit %.1f um" \
    $counted $worst $worst_cell $reach_limit]
puts [format "spare_check: and within %.2f um of a spare flip-flop" $worst_flop]
if {$worst > $reach_limit} {
    fail [format "%s lies %.2f um from the nearest group's centre" $worst_cell $worst]
}
set share [expr {100.0 * $spare_area / $cell_area}]
puts [format "spare_check: spares %.1f um2 of %.1f um2 of standard cells, %.2f%%, limits %.1f%% to %.1f%%" \
    $spare_area $cell_area $share $share_least $share_most]
if {$share < $share_least || $share > $share_most} {
    fail [format "spare area is %.2f%% of the cell area" $share]
}

if {$failures > 0} {
    puts "spare_check: FAIL $failures findings in $def_file"
    exit 1
}
puts "spare_check: PASS $def_file"
