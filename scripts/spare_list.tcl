source build/tech/tech.tcl

set def_file $::env(SPARE_DEF)
set record_file $::env(SPARE_RECORD)
set chain_file $::env(SPARE_CHAINS)
set out_file $::env(SPARE_LIST)

read_lef $TECH_LEF
foreach lef [concat $CELL_LEFS $MACRO_LEFS] {
    read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# group, class and planned clock of each spare
set group_of {}
set clock_of {}
set in [open $record_file]
foreach line [split [read $in] \n] {
    if {[regexp {^group (\S+) (\S+) \S+ \S+ (\S+)$} $line -> group class clock]} {
        set current [list $group $class [string map {\\ {}} $clock]]
    } elseif {[regexp {^  (\S+) } $line -> name]} {
        dict set group_of $name $current
    }
}
close $in

# chain and position of each scan flip-flop
set chain_of {}
set in [open $chain_file]
foreach line [split [read $in] \n] {
    if {[regexp {^chain ([0-9]+) } $line -> chain]} {
        set position 0
    } elseif {[string trim $line] ne ""} {
        incr position
        dict set chain_of [string trim $line] [list $chain $position]
    }
}
close $in

# spares that a metal-only change uses, and the registers they now hold
set change_file [expr {[info exists ::env(SPARE_CHANGE)] ? $::env(SPARE_CHANGE) : ""}]
set used {}
set register_of {}
if {$change_file ne ""} {
    set in [open $change_file]
    foreach line [split [read $in] \n] {
        if {[regexp {^connect (\S+)/\S+ \S+} $line -> name] && [dict exists $group_of $name]} {
            dict set used $name 1
        }
    }
    close $in
    set in [open $::env(SPARE_REGISTERS)]
    foreach line [split [read $in] \n] {
        if {[llength $line] == 2} {
            dict set register_of [lindex $line 1] [lindex $line 0]
        }
    }
    close $in
}

set out [open $out_file w]
set header "instance,cell,group,class,x_um,y_um,orientation,clock,chain,position"
if {$change_file ne ""} {
    append header ",used,register"
}
puts $out $header
set count 0
foreach name [lsort [dict keys $group_of]] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts "spare_list: FAIL $name is not in $def_file"
        exit 1
    }
    lassign [dict get $group_of $name] group class clock
    lassign [$inst getLocation] x y
    set chain ""
    set position ""
    if {[string match *_sdff $name]} {
        if {![dict exists $chain_of $name]} {
            puts "spare_list: FAIL $name is on no scan chain"
            exit 1
        }
        lassign [dict get $chain_of $name] chain position
    } else {
        set clock ""
    }
    set row [format "%s,%s,%s,%s,%.3f,%.3f,%s,%s,%s,%s" $name [[$inst getMaster] getName] $group $class \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient] $clock $chain $position]
    if {$change_file ne ""} {
        set register [expr {[dict exists $register_of $name] ? [dict get $register_of $name] : ""}]
        if {[dict exists $used $name] && [string match *_sdff $name]} {
            # a used flip-flop is listed with the clock net that it now has
            set row [format "%s,%s,%s,%s,%.3f,%.3f,%s,%s,%s,%s" $name [[$inst getMaster] getName] $group $class \
                [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient] \
                [[[$inst findITerm CLK] getNet] getName] $chain $position]
        }
        append row [expr {[dict exists $used $name] ? ",yes,$register" : ",,"}]
    }
    puts $out $row
    incr count
}
close $out
puts "spare_list: $count spare cells listed in [file tail $out_file], [dict size $used] of them used"
