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

set out [open $out_file w]
puts $out "instance,cell,group,class,x_um,y_um,orientation,clock,chain,position"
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
    puts $out [format "%s,%s,%s,%s,%.3f,%.3f,%s,%s,%s,%s" $name [[$inst getMaster] getName] $group $class \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient] $clock $chain $position]
    incr count
}
close $out
puts "spare_list: $count spare cells listed in [file tail $out_file]"
