#!/usr/bin/env tclsh
# usage: tclsh scripts/cell_counts.tcl [-depth N] NETLIST.v

set depth 2
if {[lindex $argv 0] eq "-depth"} {
    set depth [lindex $argv 1]
    set argv [lrange $argv 2 end]
}
set netlist [lindex $argv 0]
if {![file readable $netlist]} {
    puts stderr "cell_counts: cannot read $netlist"
    exit 2
}
source [file join [file dirname [info script]] .. build tech tech.tcl]

# placement areas from the lef sizes
set area [dict create]
foreach lef [concat $::CELL_LEFS $::MACRO_LEFS] {
    set fh [open $lef]
    set text [read $fh]
    close $fh
    set macro ""
    foreach line [split $text \n] {
        if {[regexp {^\s*(MACRO|SITE)\s+(\S+)} $line match keyword macro]} {
            if {$keyword eq "SITE"} {
                set macro ""
            }
            continue
        }
        if {$macro ne "" && [regexp {^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $line match width height]} {
            dict set area $macro [expr {$width * $height}]
        }
    }
}

set kinds {flops clock_gates latches macros buffers inverters ties combinational}
proc kind_of {master} {
    foreach {kind pattern} {
        macros fake* clock_gates ICG* flops DFF* flops SDF* latches DHL* latches DLL*
        buffers BUF* buffers HB* inverters INV* ties TIE*
    } {
        if {[string match $pattern $master]} {
            return $kind
        }
    }
    return combinational
}

set fh [open $netlist]
set text [read $fh]
close $fh
regsub -all {//[^\n]*} $text " " text

set counts [dict create]
set unknown [dict create]
foreach {match master name} [regexp -all -inline -line {^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $text] {
    if {$master in {module input output inout wire assign}} {
        continue
    }
    if {![dict exists $area $master]} {
        dict incr unknown $master
        continue
    }
    set path [split [string trimleft $name \\] .]
    set group [join [lrange [lrange $path 0 end-1] 0 [expr {$depth - 1}]] .]
    # indexes are folded, so the lanes of one unit add up
    regsub -all {\[\d+\]} $group {[*]} group
    if {$group eq ""} {
        set group "(top)"
    }
    foreach key [list total $group] {
        dict incr counts $key,cells
        dict incr counts $key,[kind_of $master]
        dict set counts $key,area [expr {([dict exists $counts $key,area] ? [dict get $counts $key,area] : 0.0) + [dict get $area $master]}]
        dict set groups $key 1
    }
}
if {[dict size $unknown]} {
    puts stderr "cell_counts: no LEF size for [dict keys $unknown]"
    exit 2
}

set columns [concat {cells area_um2} $kinds]
puts [format "%-32s %s" unit [join [lmap column $columns {format %12s $column}] " "]]
foreach group [concat total [lsort [lsearch -all -inline -not [dict keys $groups] total]]] {
    set row {}
    foreach column $columns {
        set key $group,[expr {$column eq "area_um2" ? "area" : $column}]
        set value [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]
        lappend row [format [expr {$column eq "area_um2" ? "%12.1f" : "%12d"}] $value]
    }
    puts [format "%-32s %s" $group [join $row " "]]
}
