source build/tech/tech.tcl

set handoff_dir $::env(HANDOFF_DIR)
set top $::env(HANDOFF_TOP)
set corner $::env(HANDOFF_CORNER)
set period $::env(HANDOFF_PERIOD)

# the delivered views alone, with the core clock of the delivered SDC slowed
foreach file [set ::LIBS_$corner] {
    read_liberty $file
}
read_verilog $handoff_dir/$top.v
link_design $top
read_spef $handoff_dir/$top.spef

set in [open $handoff_dir/${top}_func_$corner.sdc]
set constraints [read $in]
close $in
set clock_lines [regexp -all -line {^create_clock -name clk -period [0-9.]+ } $constraints]
if {$clock_lines != 1} {
    puts "handoff_slow_clock: FAIL ${top}_func_$corner.sdc has $clock_lines core clocks, not one"
    exit 1
}
# The crossings keep their bound of 1.0 ns, which is tighter than one slowed period.
regsub -line {^(create_clock -name clk -period )[0-9.]+ } $constraints "\\1$period " constraints
set slowed [file join $::env(HANDOFF_WORK) ${top}_func_${corner}_$period.sdc]
set out [open $slowed w]
puts -nonewline $out $constraints
close $out
read_sdc $slowed

set failed 0
foreach {side path_delay} {setup max hold min} {
    set slack [worst_slack -$path_delay]
    set verdict pass
    if {$slack < 0} {
        set verdict FAIL
        incr failed
    }
    puts [format "handoff_slow_clock: func %s at %s ps %s %.1f ps %s" $corner $period $side $slack $verdict]
}
if {$failed > 0} {
    exit 1
}
