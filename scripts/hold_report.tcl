set database build/layout/final.odb
if {[info exists ::env(HOLD_DB)]} {
    set database $::env(HOLD_DB)
}
set report_file ""
if {[info exists ::env(HOLD_REPORT)]} {
    set report_file $::env(HOLD_REPORT)
}
set core_clock clk

read_db $database
set block [ord::get_db_block]

proc fail {message} {
    puts stderr "hold_report: $message"
    exit 1
}

# Cells put in by hold repair carry the resizer's hold prefix. Delay cells come
# from hold repair alone, because the flow bars them elsewhere, and some of them
# were port or repair buffers that hold repair resized.
proc is_inserted {inst} {
    return [regexp {^hold[0-9]+$} [$inst getName]]
}

proc is_hold {inst} {
    return [expr {[is_inserted $inst] || [regexp {^HB[0-9]} [[$inst getMaster] getName]]}]
}

proc is_clocked {inst} {
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

proc signal_pins {inst direction} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ni {SIGNAL CLOCK}} continue
        if {[[$iterm getMTerm] getIoType] eq $direction} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc bus {name} {
    regsub -all {\[[0-9]+\]} $name {} name
    return $name
}

# clock port behind a clocked cell, through the tree's buffers and gates
proc clock_root {inst} {
    set net NULL
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            set net [$iterm getNet]
        }
    }
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
        set ports [$net getBTerms]
        if {[llength $ports] > 0} {
            return [[lindex $ports 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inputs [signal_pins [$driver getInst] INPUT]
        set next NULL
        foreach iterm $inputs {
            if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [llength $inputs] == 1} {
                set next [$iterm getNet]
            }
        }
        set net $next
    }
    return unknown
}

# endpoints fed by a hold cell: macro pins, register pins and output ports,
# through further hold cells and any logic between
proc endpoints {inst} {
    if {[info exists ::endpoint_memo([$inst getName])]} {
        return $::endpoint_memo([$inst getName])
    }
    set found {}
    set queue [list $inst]
    set seen {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        if {[dict exists $seen [$current getName]]} continue
        dict set seen [$current getName] 1
        if {[dict size $seen] > 500} break
        foreach output [signal_pins $current OUTPUT] {
            set net [$output getNet]
            foreach port [$net getBTerms] {
                lappend found [list port [$port getName] output]
            }
            foreach load [$net getITerms] {
                if {[[$load getMTerm] getIoType] ne "INPUT"} continue
                set cell [$load getInst]
                set pin [[$load getMTerm] getName]
                if {[[$cell getMaster] getType] eq "BLOCK"} {
                    lappend found [list macro [$cell getName] $pin [[$cell getMaster] getName]]
                } elseif {[is_clocked $cell]} {
                    lappend found [list register [$cell getName] $pin [clock_root $cell]]
                } else {
                    lappend queue $cell
                }
            }
        }
    }
    set ::endpoint_memo([$inst getName]) [lsort -unique $found]
    return $::endpoint_memo([$inst getName])
}

# start points of the path into a chain: ports, registers and macros
proc start_points {net} {
    set found {}
    set queue [list $net]
    set seen {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        if {[dict size $seen] > 500} break
        foreach port [$net getBTerms] {
            lappend found [list port [$port getName]]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set cell [$driver getInst]
        if {[[$cell getMaster] getType] eq "BLOCK"} {
            lappend found [list macro [$cell getName]]
        } elseif {[is_clocked $cell]} {
            lappend found [list register [$cell getName] [clock_root $cell]]
        } else {
            foreach input [signal_pins $cell INPUT] {
                lappend queue [$input getNet]
            }
        }
    }
    return [lsort -unique $found]
}

proc chain_head {inst} {
    while 1 {
        set input [lindex [signal_pins $inst INPUT] 0]
        if {$input eq ""} {
            return $inst
        }
        set driver [[$input getNet] getFirstOutput]
        if {$driver eq "NULL" || ![is_hold [$driver getInst]]} {
            return $inst
        }
        set inst [$driver getInst]
    }
}

proc macro_pin_kind {pin} {
    switch -regexp -- $pin {
        {^(wd|wdata)_in} { return data }
        {addr_in} { return address }
        {^(we|ce|wen|ren)_in} { return enable }
    }
    return ""
}

# group and subgroup of one hold cell
proc classify {inst} {
    set ends [endpoints $inst]
    set head [chain_head $inst]
    set input [lindex [signal_pins $head INPUT] 0]
    if {$input eq ""} {
        return {}
    }
    if {![info exists ::start_memo([$head getName])]} {
        set ::start_memo([$head getName]) [start_points [$input getNet]]
    }
    set starts $::start_memo([$head getName])
    if {[llength $ends] == 0 || [llength $starts] == 0} {
        return {}
    }

    foreach end $ends {
        if {[lindex $end 0] eq "macro"} {
            set kind [macro_pin_kind [lindex $end 2]]
            if {$kind eq ""} {
                return {}
            }
            return [list "macro inputs" "[lindex $end 3] $kind"]
        }
    }

    set clocks {}
    set data_ends 0
    set scan_ends 0
    foreach end $ends {
        switch [lindex $end 0] {
            register {
                lappend clocks [lindex $end 3]
                if {[lindex $end 2] in {SI SE}} {
                    incr scan_ends
                } else {
                    incr data_ends
                }
            }
        }
    }
    set ports {}
    foreach start $starts {
        switch [lindex $start 0] {
            register { lappend clocks [lindex $start 2] }
            port { lappend ports [bus [lindex $start 1]] }
        }
    }
    if {"unknown" in $clocks} {
        return {}
    }
    foreach clock [lsort -unique $clocks] {
        if {$clock ne $::core_clock} {
            return [list other "register clock side"]
        }
    }
    set data_ports [lsearch -all -inline -not -glob [lsort -unique $ports] scan_*]
    if {$data_ends > 0 && [llength $data_ports] > 0} {
        return [list "input port registers" [join $data_ports ", "]]
    }
    if {$scan_ends > 0 && $data_ends == 0} {
        return [list other "scan shift"]
    }
    if {$data_ends > 0} {
        return [list other "register to register"]
    }
    if {[llength [lsearch -all -index 0 $ends port]] == [llength $ends]} {
        return [list other "output ports"]
    }
    return {}
}

proc value_or {dictionary key default} {
    if {[dict exists $dictionary $key]} {
        return [dict get $dictionary $key]
    }
    return $default
}

proc area {inst} {
    set master [$inst getMaster]
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# hold cells by group
set hold_cells 0
set unclassified {}
set count {}
set cell_area {}
set chains {}
set resized {}
set masters {}
foreach inst [$block getInsts] {
    if {![is_hold $inst]} continue
    incr hold_cells
    if {[llength [signal_pins $inst INPUT]] != 1 || [llength [signal_pins $inst OUTPUT]] != 1} {
        lappend unclassified "[$inst getName] ([[$inst getMaster] getName]) is not wired as a buffer"
        continue
    }
    set group [classify $inst]
    if {[llength $group] == 0} {
        lappend unclassified "[$inst getName] feeds [endpoints $inst]"
        continue
    }
    dict incr count $group
    if {![is_inserted $inst]} {
        dict incr resized $group
    }
    dict set cell_area $group [expr {[value_or $cell_area $group 0.0] + [area $inst]}]
    dict incr masters [[$inst getMaster] getName]
    if {[chain_head $inst] eq $inst} {
        dict incr chains $group
    }
}
if {$hold_cells == 0} {
    fail "no hold cells in $database"
}
if {[llength $unclassified] > 0} {
    fail "[llength $unclassified] hold cells not classified, first [lrange $unclassified 0 4]"
}

set text "hold cells in $database\n\n"
append text [format "%-22s %-30s %7s %7s %7s %10s\n" group subgroup cells resized chains "area um2"]
foreach group {"input port registers" "macro inputs" other} {
    set total 0
    set total_resized 0
    set total_area 0.0
    foreach key [lsort [dict keys $count]] {
        if {[lindex $key 0] ne $group} continue
        append text [format "%-22s %-30s %7d %7d %7d %10.2f\n" $group [lindex $key 1] [dict get $count $key] \
            [value_or $resized $key 0] [value_or $chains $key 0] [dict get $cell_area $key]]
        incr total [dict get $count $key]
        incr total_resized [value_or $resized $key 0]
        set total_area [expr {$total_area + [dict get $cell_area $key]}]
    }
    append text [format "%-22s %-30s %7d %7d %7s %10.2f\n" $group total $total $total_resized "" $total_area]
    lappend summary [list $group $total $total_area]
}
set all_area [tcl::mathop::+ {*}[dict values $cell_area]]
set all_resized [tcl::mathop::+ 0 {*}[dict values $resized]]
append text [format "%-53s %7d %7d %7s %10.2f\n" "all hold cells" $hold_cells $all_resized "" $all_area]
append text "masters: [join [lmap {name number} [lsort -stride 2 $masters] {string cat "$name $number"}] {, }]\n"

# placed instances by kind
set kinds {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    set output [lindex [signal_pins $inst OUTPUT] 0]
    if {[string match spare_* $name]} {
        set kind "spare cells"
    } elseif {[$master getType] eq "BLOCK"} {
        set kind macros
    } elseif {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match {*DECAP*} [$master getName]]} {
        set kind "fill and decap"
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        set kind "taps and endcaps"
    } elseif {[$master getType] in {CORE_TIEHIGH CORE_TIELOW}} {
        set kind "tie cells"
    } elseif {[is_inserted $inst]} {
        set kind "hold cells"
    } elseif {$output ne "" && [[$output getNet] getSigType] eq "CLOCK" && ![is_clocked $inst]} {
        set kind "clock tree"
    } elseif {[is_clocked $inst] && [[$inst getMaster] findMTerm SI] ne "NULL"} {
        set kind "scan flip-flops"
    } elseif {[is_clocked $inst] && [string match scan_* $name]} {
        set kind "lockup latch"
    } elseif {[regexp {^(input|output)[0-9]+$} $name]} {
        set kind "port buffers"
    } elseif {[regexp {^(rebuffer|load_slew|split|wire|max_cap|max_length|fanout)[0-9]+$} $name]} {
        set kind "other repair buffers"
    } else {
        set kind "synthesized logic"
    }
    dict incr kinds $kind
}
append text "\ninstances by kind\n"
set placed 0
foreach kind {"synthesized logic" "scan flip-flops" "lockup latch" "port buffers" "other repair buffers"
        "hold cells" "clock tree" "tie cells" "taps and endcaps" macros} {
    append text [format "%-22s %7d\n" $kind [value_or $kinds $kind 0]]
    incr placed [value_or $kinds $kind 0]
}
append text [format "%-22s %7d\n" "placed, without fill" $placed]
set logic_cells [expr {$placed - [value_or $kinds "taps and endcaps" 0] - [value_or $kinds macros 0]}]
append text [format "%-22s %7d\n" "without taps, macros" $logic_cells]
append text [format "%-22s %7d\n" "spare cells" [value_or $kinds "spare cells" 0]]
append text [format "%-22s %7d\n" "fill and decap" [value_or $kinds "fill and decap" 0]]

puts -nonewline $text
if {$report_file ne ""} {
    set out [open $report_file w]
    puts -nonewline $out $text
    close $out
}
set added [expr {$hold_cells - $all_resized}]
puts "hold_report: $hold_cells hold cells ($added added, $all_resized resized), [format %.2f $all_area] um2;\
    [join [lmap entry $summary {format "%s %d" {*}[lrange $entry 0 1]}] {, }]; $logic_cells placed instances without taps, macros and spares"

# project targets
set missed {}
if {[info exists ::env(HOLD_MAX_ADDED)] && $added > $::env(HOLD_MAX_ADDED)} {
    lappend missed "$added hold cells added, more than $::env(HOLD_MAX_ADDED)"
}
if {[info exists ::env(HOLD_MAX_PLACED)] && $logic_cells > $::env(HOLD_MAX_PLACED)} {
    lappend missed "$logic_cells placed instances, more than $::env(HOLD_MAX_PLACED)"
}
foreach miss $missed {
    puts "hold_report: FAIL $miss"
}
if {[llength $missed] > 0} {
    exit 1
}
