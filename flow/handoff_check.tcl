source build/tech/tech.tcl

set handoff_dir $::env(HANDOFF_DIR)
set top $::env(HANDOFF_TOP)
set corners $::env(HANDOFF_CORNERS)
set failures 0

proc fail {message} {
    puts "handoff_check: FAIL $message"
    incr ::failures
}

# port bits of the netlist
set in [open $handoff_dir/$top.v]
set text [read $in]
close $in
set module_start [string first "module $top " $text]
set module_end [string first "endmodule" $text $module_start]
set ports {}
foreach {line direction range name} [regexp -all -inline -line \
        {^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([\w$]+)\s*;} \
        [string range $text $module_start $module_end]] {
    if {$range eq ""} {
        lappend ports $name
        continue
    }
    scan $range {[%d:%d]} high low
    for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
        lappend ports "$name\[$bit\]"
    }
}
if {[llength $ports] == 0} {
    fail "$handoff_dir/$top.v declares no ports of $top"
}

# abstract
read_lef $TECH_LEF
read_lef $handoff_dir/$top.lef
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
    fail "$top.lef holds no macro $top"
} else {
    set missing {}
    foreach port $ports {
        if {[$master findMTerm $port] eq "NULL"} {
            lappend missing $port
        }
    }
    if {[llength $missing] > 0} {
        fail "$top.lef lacks [llength $missing] ports, first [lindex $missing 0]"
    }
    foreach supply {VDD VSS} {
        set mterm [$master findMTerm $supply]
        if {$mterm eq "NULL" || [$mterm getSigType] ni {POWER GROUND}} {
            fail "$top.lef lacks the supply pin $supply"
            continue
        }
        set layers {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
        if {[lsort -unique $layers] ne "M9"} {
            fail "$top.lef has $supply on [lsort -unique $layers], not on M9 alone"
        }
    }
    set blocked {}
    foreach obstruction [$master getObstructions] {
        lappend blocked [[$obstruction getTechLayer] getName]
    }
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
        if {$layer ni $blocked} {
            fail "$top.lef has no obstruction on $layer"
        }
    }
    puts "handoff_check: $top.lef has [llength [$master getMTerms]] pins for [llength $ports] ports and two supplies"
}

# timing views
foreach corner $corners {
    set lib_file $handoff_dir/${top}_$corner.lib
    if {[catch {read_liberty $lib_file} message]} {
        fail "$lib_file does not load: $message"
        continue
    }
    set cell [get_lib_cells -quiet ${top}_$corner/$top]
    if {[llength $cell] == 0} {
        fail "$lib_file holds no cell $top"
        continue
    }
    set missing {}
    foreach port $ports {
        if {[llength [get_lib_pins -quiet ${top}_$corner/$top/$port]] == 0} {
            lappend missing $port
        }
    }
    if {[llength $missing] > 0} {
        fail "${top}_$corner.lib lacks [llength $missing] ports, first [lindex $missing 0]"
    } else {
        puts "handoff_check: ${top}_$corner.lib has all [llength $ports] ports"
    }
}

if {$failures > 0} {
    puts "handoff_check: FAIL $failures findings"
    exit 1
}
puts "handoff_check: PASS"
