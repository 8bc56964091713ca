# usage: tclsh tools/spare_hints.tcl STAGES REGISTERS OUT_DIR

lassign $argv stages registers_file out

# each line: the RTL register and the spare flip-flop that holds it
set moved {}
set in [open $registers_file]
while {[gets $in line] >= 0} {
    set words [regexp -all -inline {\S+} [regsub {#.*$} $line {}]]
    if {[llength $words] == 2} {
        dict set moved {*}$words
    }
}
close $in

file delete -force $out
file copy $stages $out

# gatesyn's ladder.txt gives the instance that holds each register, and eqcheck
# pairs registers by it. A register that the layout holds in a spare gets the
# spare's name, or eqcheck finds no partner for either and stays undecided.
set in [open $stages/ladder.txt]
set rows [split [string trimright [read $in] \n] \n]
close $in
set ladder [open $out/ladder.txt w]
foreach row $rows {
    set fields [split $row \t]
    set register [lindex $fields 0]
    if {[dict exists $moved $register]} {
        lset fields 2 [dict get $moved $register]
        dict unset moved $register
    }
    puts $ladder [join $fields \t]
}
close $ladder

if {[dict size $moved] > 0} {
    puts stderr "spare_hints: not in $stages/ladder.txt: [dict keys $moved]"
    exit 1
}
puts "spare_hints: wrote $out"
