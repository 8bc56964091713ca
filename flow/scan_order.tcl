set block [ord::get_db_block]

# chains as stitched after placement
set chains {}
set in [open $layout_dir/scan_chains.txt]
foreach line [split [read $in] \n] {
    if {[regexp {^chain ([0-9]+) } $line -> chain]} {
        dict set chains $chain {}
    } elseif {[string trim $line] ne ""} {
        dict lappend chains $chain [string trim $line]
    }
}
close $in

# Within each chain the flip-flops on one leaf of the tree follow each other, in the
# order in which the leaf's first flip-flop came in the placed chain. A hop between
# two leaves can need a hold cell, a hop within a leaf can't. The last flip-flop
# stays last, since it was chosen to be none of a synchronizer's first stages, and
# the lockup latch and the reg_clk tail of chain 15 stay as they are.
set report [open $layout_dir/scan_chains_cts.txt w]
set hops_before 0
set hops_after 0
dict for {chain names} $chains {
    set lockup [lsearch -exact $names scan_lockup]
    set core [expr {$lockup < 0 ? $names : [lrange $names 0 [expr {$lockup - 1}]]}]
    set tail [expr {$lockup < 0 ? {} : [lrange $names $lockup end]}]
    set flops [lmap name $core {$block findInst $name}]
    set last [lindex $flops end]

    set leaves {}
    set previous ""
    foreach inst [lrange $flops 0 end-1] {
        set leaf [[[$inst findITerm CLK] getNet] getName]
        dict lappend leaves $leaf $inst
        if {$previous ne "" && $leaf ne $previous} {
            incr hops_before
        }
        set previous $leaf
    }
    set ordered {}
    dict for {leaf members} $leaves {
        lappend ordered {*}$members
    }
    lappend ordered $last
    incr hops_after [expr {[dict size $leaves] - 1}]

    # restitch from the net that fed the first flip-flop
    set source [[[lindex $flops 0] findITerm SI] getNet]
    foreach inst $flops {
        [$inst findITerm SI] disconnect
    }
    foreach inst $ordered {
        [$inst findITerm SI] connect $source
        set source [[$inst findITerm QN] getNet]
    }

    puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\] flops [expr {[llength $ordered] + max([llength $tail] - 1, 0)}]"
    foreach name [concat [lmap inst $ordered {$inst getName}] $tail] {
        puts $report "  $name"
    }
}
close $report
puts "scan: hops between leaves $hops_before before, $hops_after after the order by leaf"
