set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16

# Removes a net that is left with only its constant driver, and that driver: a
# tie cell, or a buffer whose own input then goes the same way.
proc remove_constant_driver {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
        set driver [[lindex [$net getITerms] 0] getInst]
        set master [[$driver getMaster] getName]
        if {[regexp {^TIE} $master]} {
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            return
        }
        if {![regexp {^BUF} $master]} {
            return
        }
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
}

proc inst_x {inst} {
    return [lindex [$inst getLocation] 0]
}

proc inst_y {inst} {
    return [lindex [$inst getLocation] 1]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    return $net
}

# Returns the net on the output of a cell, creating one for an output left open.
proc output_net {inst pin} {
    global block
    set net [pin_net $inst $pin]
    if {$net eq ""} {
        set net [odb::dbNet_create $block "scan_[$inst getId]_$pin"]
        [$inst findITerm $pin] connect $net
    }
    return $net
}

proc is_scan_flop {inst} {
    return [regexp {^SDFH} [[$inst getMaster] getName]]
}

# Walks a clock from its port through buffers, inverters and clock gates, and returns the
# scan flip-flops that it reaches.
proc clock_domain {port} {
    global block
    set found {}
    set nets [list [[$block findBTerm $port] getNet]]
    set seen {}
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[is_scan_flop $inst]} {
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    lappend found $inst
                }
            } elseif {[regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
    }
    return $found
}

# The register driving a pin, looking back through buffers and inverters.
proc source_register {inst pin} {
    set net [pin_net $inst $pin]
    for {set depth 0} {$depth < 8 && $net ne ""} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} {
            return ""
        }
        set source [$driver getInst]
        if {[is_scan_flop $source]} {
            return $source
        }
        if {![regexp {^(BUF|INV|HB)} [[$source getMaster] getName]]} {
            return ""
        }
        set net [pin_net $source A]
    }
    return ""
}

# Orders cells in bands of rising y, running east and west in turn.
proc snake {cells band} {
    set keyed {}
    foreach inst $cells {
        lappend keyed [list [expr {int([inst_y $inst] / $band)}] [inst_x $inst] $inst]
    }
    set ordered {}
    set row {}
    set current ""
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lassign $item band_index x inst
        if {$band_index ne $current && [llength $row] > 0} {
            lappend ordered $row
            set row {}
        }
        set current $band_index
        lappend row $inst
    }
    lappend ordered $row
    set result {}
    set index 0
    foreach row $ordered {
        if {$index % 2} {
            set row [lreverse $row]
        }
        set result [concat $result $row]
        incr index
    }
    return $result
}

# A chain must not end on the first stage of a synchronizer, so the last suitable flop
# is moved to the end.
proc end_on_suitable {cells unsuitable} {
    for {set index [expr {[llength $cells] - 1}]} {$index >= 0} {incr index -1} {
        if {![dict exists $unsuitable [lindex $cells $index]]} {
            set inst [lindex $cells $index]
            return [concat [lreplace $cells $index $index] [list $inst]]
        }
    }
    error "no flop can end the chain"
}

# domains
set register_flops [clock_domain reg_clk]
set register_set {}
foreach inst $register_flops {
    dict set register_set $inst 1
}
set core_flops {}
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && ![dict exists $register_set $inst]} {
        lappend core_flops $inst
    }
}

# A flop fed straight from the other domain is the first stage of a synchronizer.
# Such flops, those named as synchronizer stages and the spare flip-flops, which
# would drive scan_out once a change uses them, are kept from the chain ends.
set unsuitable {}
foreach inst [concat $core_flops $register_flops] {
    set source [source_register $inst D]
    if {$source ne "" && [dict exists $register_set $source] != [dict exists $register_set $inst]} {
        dict set unsuitable $inst 1
    } elseif {[regexp -nocase {sync} [$inst getName]]} {
        dict set unsuitable $inst 1
    } elseif {[string match spare_* [$inst getName]]} {
        dict set unsuitable $inst 1
    }
}

# lengths
set total [expr {[llength $core_flops] + [llength $register_flops]}]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend lengths [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
}
set tail_chain [expr {$chain_count - 1}]
set tail_core [expr {[lindex $lengths $tail_chain] - [llength $register_flops]}]
if {$tail_core < 1} {
    error "[llength $register_flops] register-domain flops do not fit in one chain"
}

# Chains take strips of equal count from west to east, and the last one, nearest the
# register block at the east edge, ends with the register-domain flops.
set keyed {}
foreach inst $core_flops {
    lappend keyed [list [inst_x $inst] $inst]
}
set by_x {}
foreach item [lsort -integer -index 0 $keyed] {
    lappend by_x [lindex $item 1]
}
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set count [expr {$chain == $tail_chain ? $tail_core : [lindex $lengths $chain]}]
    set strip [lrange $by_x $start [expr {$start + $count - 1}]]
    incr start $count
    set cells [snake $strip [dbu 2.0]]
    if {$chain != $tail_chain} {
        set cells [end_on_suitable $cells $unsuitable]
    }
    lappend chains $cells
}

# lockup latch
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
if {$lockup_master eq "NULL" || $lockup_master eq ""} {
    error "lockup latch DLLx1_ASAP7_75t_R is missing"
}
set tail [lindex $chains $tail_chain]
set last_core [lindex $tail end]
set lockup [odb::dbInst_create $block $lockup_master scan_lockup]
[$lockup findITerm D] connect [output_net $last_core QN]
[$lockup findITerm CLK] connect [pin_net $last_core CLK]
set lockup_net [odb::dbNet_create $block scan_lockup_q]
[$lockup findITerm Q] connect $lockup_net
$lockup setLocation {*}[$last_core getLocation]
$lockup setPlacementStatus PLACED

set register_order [end_on_suitable [snake $register_flops [dbu 2.0]] $unsuitable]

# stitching
set tie_net [$block findNet scan_tie_low]
set report [open $layout_dir/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set cells [lindex $chains $chain]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_$chain"]
        $scan_in connect $previous
    }
    if {$chain == $tail_chain} {
        set cells [concat $cells [list $lockup] $register_order]
    }
    set order {}
    foreach inst $cells {
        lappend order [$inst getName]
        if {$inst eq $lockup} {
            set previous $lockup_net
            continue
        }
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [output_net $inst QN]
    }

    # The port leaves its constant driver for the last flop's output.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$scan_out getNet]
    $scan_out disconnect
    remove_constant_driver $old_net
    $scan_out connect $previous

    set flops [expr {[llength $order] - ($chain == $tail_chain ? 1 : 0)}]
    puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\] flops $flops"
    foreach name $order {
        puts $report "  $name"
    }
}
close $report

if {[llength [$tie_net getITerms]] > 1} {
    error "[expr {[llength [$tie_net getITerms]] - 1}] scan inputs are still tied"
}
odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
odb::dbNet_destroy $tie_net

set chain_lengths {}
foreach cells $chains {
    lappend chain_lengths [llength $cells]
}
lset chain_lengths $tail_chain [expr {$tail_core + [llength $register_flops]}]
puts "scan: $chain_count chains of [tcl::mathfunc::min {*}$chain_lengths] to [tcl::mathfunc::max {*}$chain_lengths] flops,\
    [llength $register_flops] register-domain flops behind [$lockup getName] in chain $tail_chain"
