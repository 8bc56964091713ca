source flow/stage.tcl

set database $::env(CAPTURE_DB)
set change_file $::env(CAPTURE_CHANGE)
set register_file $::env(CAPTURE_REGISTERS)
set chain_file $::env(CAPTURE_CHAINS)
set out_file $::env(CAPTURE_LIST)

set modes [dict create func [dict get $modes func]]
set ::clock_tree_built 1
open_stage $database {SS}

# instances that the change rewires
set changed {}
set in [open $change_file]
foreach line [split [read $in] \n] {
    if {[regexp {^connect (\S+)/(\S+) \S+} $line -> name pin]} {
        dict set changed $name 1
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
        dict set chain_of [string map {\\ {}} [string trim $line]] [list $chain $position]
    }
}
close $in

proc chain_place {name} {
    if {![dict exists $::chain_of $name]} {
        puts "capture_changes: FAIL $name is on no scan chain"
        exit 1
    }
    return [dict get $::chain_of $name]
}

set out [open $out_file w]
puts $out "# register,instance,chain,position,kind"

# the spare flip-flops that now hold registers
set held {}
set in [open $register_file]
foreach line [split [read $in] \n] {
    if {[llength $line] == 2} {
        lassign $line register spare
        lassign [chain_place $spare] chain position
        puts $out "$register,$spare,$chain,$position,new register"
        dict set held $spare 1
    }
}
close $in

# Every other register whose data input is reached from a used spare has new
# capture logic. Scan inputs are left out, since shift does not change.
set outputs {}
foreach name [dict keys $changed] {
    if {![string match spare_* $name]} continue
    set inst [[ord::get_db_block] findInst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend outputs [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
}
set endpoints {}
foreach pin [get_pins -quiet [get_fanout -from $outputs -endpoints_only -flat]] {
    set inst_name [get_full_name [get_cells -of_objects $pin]]
    set pin_name [get_property $pin lib_pin_name]
    if {$pin_name in {SI SE}} continue
    if {[dict exists $held $inst_name]} continue
    dict set endpoints $inst_name $pin_name
}
set count 0
foreach name [lsort [dict keys $endpoints]] {
    if {[dict exists $chain_of $name]} {
        lassign [chain_place $name] chain position
        puts $out "$name,$name,$chain,$position,capture logic changed at [dict get $endpoints $name]"
    } else {
        puts $out "$name,$name,,,capture logic changed at [dict get $endpoints $name], not on a chain"
    }
    incr count
}
close $out
puts "capture_changes: [dict size $held] new registers on spare flip-flops, $count registers with changed capture logic, listed in [file tail $out_file]"
