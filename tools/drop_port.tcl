# usage: tclsh tools/drop_port.tcl NETLIST.v PORT COPY.v
# The copy keeps the port's net as a wire, so the chain logic stays but is not compared.

lassign $argv source port target
set fh [open $source]
set text [read $fh]
close $fh

set header_end [string first ";" $text]
set header [string range $text 0 $header_end]
set body [string range $text [expr {$header_end + 1}] end]
if {![regsub "\\s*,\\s*$port\\M" $header "" header] && ![regsub "\\m$port\\s*,\\s*" $header "" header]} {
    puts stderr "drop_port: $port is not in the port list of $source"
    exit 1
}
if {![regsub "\\moutput(\\s+\\\[\[^\]\]*\\\])?\\s+$port\\s*;" $body "wire\\1 $port;" body]} {
    puts stderr "drop_port: no output declaration of $port in $source"
    exit 1
}

file mkdir [file dirname $target]
set fh [open $target w]
puts -nonewline $fh $header$body
close $fh
