source [file join [file dirname [info script]] setup.tcl]

read_db $layout_dir/2_pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Every SI is tied low until the chains are stitched after global placement.
set tie_master [$db findMaster [lindex [split $TIELO /] 0]]
foreach mterm [$tie_master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
        set tie_pin [$mterm getName]
    }
}
set tie [odb::dbInst_create $block $tie_master scan_tie_low]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm $tie_pin] connect $tie_net

# flip-flops to their scan twins
set swapped 0
set flops {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_([RL])$} $master_name -> drive vt]} {
        lappend flops [list $inst "SDFHx${drive}_ASAP7_75t_$vt"]
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master_name] && ![regexp {^SDFH} $master_name]} {
        error "register [$inst getName] is a $master_name, which has no scan twin here"
    }
}

# ASAP7's scan flip-flop has pins D, CLK, SE, SI and QN, so it cannot take the plain flop's
# place by swapMaster; each flop is rebuilt under its own name.
foreach flop $flops {
    lassign $flop inst scan_name
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster $scan_name] $name]
    foreach {pin net} $nets {
        if {$net ne "NULL" && $net ne ""} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    [$scan_inst findITerm SI] connect $tie_net
    incr swapped
}
puts "scan: $swapped flip-flops swapped for scan flip-flops"

set plain 0
foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} {
        incr plain
    }
}
if {$plain > 0} {
    error "$plain plain flip-flops are left"
}

connect_supplies
write_db $layout_dir/3_scan.odb
