source build/tech/tech.tcl

set handoff_dir $::env(HANDOFF_DIR)
set top $::env(HANDOFF_TOP)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set sdc_file $handoff_dir/${top}_${mode}_$corner.sdc
set report_file $::env(HANDOFF_SIGNOFF)
set tolerance 1.0

proc give_up {message} {
    puts "handoff_timing: FAIL $message"
    exit 1
}

# sign-off's figures, from a report of the layout that the views come from
if {![file readable $report_file]} {
    give_up "no sign-off report $report_file"
}
set in [open $report_file]
set report [read $in]
close $in
set layout_hash [lindex [exec sha256sum $::env(HANDOFF_DEF)] 0]
if {![regexp "\"\[^\"\]*\\.def\":\\s*\"$layout_hash\"" $report]} {
    give_up "$report_file judged another layout than $::env(HANDOFF_DEF)"
}
foreach side {setup hold} {
    if {![regexp "\"${side}_slack_${mode}_${corner}_ns\":\\s*(\[-0-9.eE+\]+)" $report -> value]} {
        give_up "$report_file has no ${side}_slack_${mode}_${corner}_ns"
    }
    set signoff($side) [expr {$value * 1000.0}]
}

# the delivered views alone
foreach file [set ::LIBS_$corner] {
    read_liberty $file
}
read_verilog $handoff_dir/$top.v
link_design $top
read_spef $handoff_dir/$top.spef
read_sdc $sdc_file
if {[info commands at_mean_arrival] ne "" || [info commands mean_clock_arrival] ne ""} {
    give_up "[file tail $sdc_file] defines the mean arrival itself"
}

# worst slack against sign-off's
set failed 0
foreach {side path_delay} {setup max hold min} {
    set ours [worst_slack -$path_delay]
    set difference [expr {$ours - $signoff($side)}]
    set verdict pass
    if {abs($difference) > $tolerance} {
        set verdict FAIL
        incr failed
    }
    puts [format "handoff_timing: %s %s %s ours %.1f ps sign-off %.1f ps difference %+.1f ps %s" \
        $mode $corner $side $ours $signoff($side) $difference $verdict]
}
if {$failed > 0} {
    exit 1
}
