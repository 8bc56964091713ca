source build/tech/tech.tcl

set handoff_dir $::env(HANDOFF_DIR)
set top $::env(HANDOFF_TOP)
set corners $::env(HANDOFF_CORNERS)
set shift_corners $::env(HANDOFF_SHIFT_CORNERS)
set delivered $::env(HANDOFF_FILES)
set def_file $::env(HANDOFF_DEF)
set failures 0

proc fail {message} {
    puts "handoff_check: FAIL $message"
    incr ::failures
}

proc read_text {path} {
    set in [open $path]
    set text [read $in]
    close $in
    return $text
}

# Compares the ports that a view gives, as {name direction ...}, with the netlist's.
proc compare_ports {view found} {
    set missing {}
    set wrong {}
    foreach {name direction} $::netlist_ports {
        if {![dict exists $found $name]} {
            lappend missing $name
        } elseif {[dict get $found $name] ne $direction} {
            lappend wrong "$name [dict get $found $name]"
        }
    }
    set extra {}
    foreach name [dict keys $found] {
        if {![dict exists $::netlist_ports $name]} {
            lappend extra $name
        }
    }
    foreach {list message} [list $missing "lacks %d of the netlist's ports" $extra "has %d ports that the netlist lacks" \
            $wrong "has %d ports in the wrong direction"] {
        if {[llength $list] > 0} {
            fail "$view [format $message [llength $list]], first [lindex $list 0]"
        }
    }
    if {[llength $missing] + [llength $extra] + [llength $wrong] == 0} {
        puts "handoff_check: $view has the netlist's [dict size $::netlist_ports] ports and directions"
    }
}

# Shapes as a sorted list of {layer xmin ymin xmax ymax} in nm.
proc shape_key {shapes} {
    lsort [lmap shape $shapes {
        lassign $shape layer x1 y1 x2 y2
        format "%s %d %d %d %d" $layer [expr {round($x1)}] [expr {round($y1)}] [expr {round($x2)}] [expr {round($y2)}]
    }]
}

# netlist ports
set text [read_text $handoff_dir/$top.v]
if {![regexp -indices "\\mmodule\\s+$top\\s*\\((\[^)\]*)\\)\\s*;" $text header_span list_span]} {
    fail "$top.v has no module $top"
    set text ""
}
set header_names [regexp -all -inline {[\w$]+} [string range $text {*}$list_span]]
set body [string range $text [lindex $header_span 1] [string first endmodule $text [lindex $header_span 1]]]
set netlist_ports [dict create]
set declared {}
foreach {line direction range name} [regexp -all -inline -line \
        {^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([\w$]+)\s*;} $body] {
    lappend declared $name
    if {$range eq ""} {
        dict set netlist_ports $name $direction
        continue
    }
    scan $range {[%d:%d]} high low
    for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
        dict set netlist_ports "$name\[$bit\]" $direction
    }
}
if {[lsort $header_names] ne [lsort $declared]} {
    fail "$top.v declares other ports than its module header lists"
}
if {[dict size $netlist_ports] == 0} {
    fail "$top.v declares no ports of $top"
}
puts "handoff_check: $top.v has [llength $declared] ports of [dict size $netlist_ports] bits"

# die and pins of the routed DEF
# Pins are read with every shape placed on the die, in nm, from the PINS section alone.
set directions {INPUT input OUTPUT output INOUT inout}
set in [open $def_file]
set die {}
set def_pins [dict create]
set def_supplies [dict create]
set units 0
set section ""
while {[gets $in line] >= 0} {
    if {$section eq ""} {
        regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;} $line -> units
        if {[regexp {^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;} $line -> x1 y1 x2 y2]} {
            set die [list $x1 $y1 $x2 $y2]
        }
        if {[regexp {^\s*PINS\s+\d+\s*;} $line]} {
            set section pins
        }
        continue
    }
    if {[regexp {^\s*END\s+PINS} $line]} {
        break
    }
    set statement [string trim $line]
    if {[regexp {^-\s+(\S+)\s+\+\s+NET\s+\S+(.*)$} $statement -> pin rest]} {
        set pin [string map {\\ ""} $pin]
        set direction ""
        regexp {\+\s+DIRECTION\s+(\w+)} $rest -> direction
        set use SIGNAL
        regexp {\+\s+USE\s+(\w+)} $rest -> use
        set ports {}
        set shapes {}
        set placed 0
        continue
    }
    if {$statement eq "+ PORT"} {
        if {[llength $shapes] > 0} {
            fail "DEF pin $pin has shapes without a placement"
        }
        set shapes {}
        continue
    }
    if {[regexp {^\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)$} $statement \
            -> layer x1 y1 x2 y2]} {
        lappend shapes [list $layer $x1 $y1 $x2 $y2]
        continue
    }
    if {[regexp {^\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)\s*(;?)$} $statement \
            -> x y orient end]} {
        set placed_shapes {}
        foreach shape $shapes {
            lassign $shape layer x1 y1 x2 y2
            switch $orient {
                N { set box [list $x1 $y1 $x2 $y2] }
                S { set box [list [expr {-$x2}] [expr {-$y2}] [expr {-$x1}] [expr {-$y1}]] }
                FN { set box [list [expr {-$x2}] $y1 [expr {-$x1}] $y2] }
                FS { set box [list $x1 [expr {-$y2}] $x2 [expr {-$y1}]] }
                W { set box [list [expr {-$y2}] $x1 [expr {-$y1}] $x2] }
                E { set box [list $y1 [expr {-$x2}] $y2 [expr {-$x1}]] }
                FW { set box [list $y1 $x1 $y2 $x2] }
                FE { set box [list [expr {-$y2}] [expr {-$x2}] [expr {-$y1}] [expr {-$x1}]] }
                default { fail "DEF pin $pin has the orientation $orient"; set box {0 0 0 0} }
            }
            lassign $box bx1 by1 bx2 by2
            lappend placed_shapes [list $layer [expr {($bx1 + $x) * 1000.0 / $units}] \
                [expr {($by1 + $y) * 1000.0 / $units}] [expr {($bx2 + $x) * 1000.0 / $units}] \
                [expr {($by2 + $y) * 1000.0 / $units}]]
        }
        lappend ports $placed_shapes
        set shapes {}
        if {$end eq ";"} {
            set all [concat {*}$ports]
            if {$use in {POWER GROUND}} {
                dict set def_supplies $pin [list $use $all]
            } else {
                dict set def_pins $pin [list [dict get $directions $direction] $all]
            }
        }
        continue
    }
    fail "unparsed line in the DEF's pins: $statement"
}
close $in
if {$units == 0 || [llength $die] != 4} {
    fail "$def_file gives no units or no die area"
    set die {0 0 0 0}
    set units 1000
}
lassign [lmap value $die {expr {$value * 1000.0 / $units}}] die_x1 die_y1 die_x2 die_y2
set die_width [expr {$die_x2 - $die_x1}]
set die_height [expr {$die_y2 - $die_y1}]
compare_ports "the DEF" [dict map {name pin} $def_pins {lindex $pin 0}]

# abstract
read_lef $TECH_LEF
read_lef $handoff_dir/$top.lef
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
    fail "$top.lef holds no macro $top"
    exit 1
}
set lef_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set lef_pins [dict create]
set lef_supplies [dict create]
foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [concat [[$box getTechLayer] getName] [lmap value \
                [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value * 1000.0 / $lef_dbu}}]]
        }
    }
    set io [dict get {INPUT input OUTPUT output INOUT inout} [$mterm getIoType]]
    if {[$mterm getSigType] in {POWER GROUND}} {
        dict set lef_supplies [$mterm getName] [list [$mterm getSigType] $shapes]
    } else {
        dict set lef_pins [$mterm getName] [list $io $shapes]
    }
}
compare_ports "$top.lef" [dict map {name pin} $lef_pins {lindex $pin 0}]

set lef_size [list [expr {[$master getWidth] * 1000.0 / $lef_dbu}] [expr {[$master getHeight] * 1000.0 / $lef_dbu}]]
set origin [$master getOrigin]
if {[lindex $origin 0] != 0 || [lindex $origin 1] != 0} {
    fail "$top.lef has its origin at $origin"
}
if {abs([lindex $lef_size 0] - $die_width) > 0.5 || abs([lindex $lef_size 1] - $die_height) > 0.5 \
        || $die_x1 != 0 || $die_y1 != 0} {
    fail [format "%s.lef is %.3f x %.3f um, and the die is (%.3f %.3f) (%.3f %.3f)" $top \
        {*}[lmap value $lef_size {expr {$value / 1000}}] \
        {*}[lmap value [list $die_x1 $die_y1 $die_x2 $die_y2] {expr {$value / 1000}}]]
} else {
    puts [format "handoff_check: %s.lef is %.3f x %.3f um, as is the die" $top \
        {*}[lmap value $lef_size {expr {$value / 1000}}]]
}

# pin shapes of the abstract against the layout
set moved {}
dict for {name pin} $lef_pins {
    if {[dict exists $def_pins $name] && [shape_key [lindex $pin 1]] ne [shape_key [lindex [dict get $def_pins $name] 1]]} {
        lappend moved $name
    }
}
if {[llength $moved] > 0} {
    fail "$top.lef places [llength $moved] pins other than the DEF, first [lindex $moved 0]"
} else {
    puts "handoff_check: $top.lef pin shapes equal the DEF's"
}

# supplies
foreach {supply use} {VDD POWER VSS GROUND} {
    foreach {view supplies} [list $top.lef $lef_supplies "the DEF" $def_supplies] {
        if {![dict exists $supplies $supply] || [lindex [dict get $supplies $supply] 0] ne $use} {
            fail "$view lacks the $use pin $supply"
            continue
        }
        set layers [lsort -unique [lmap shape [lindex [dict get $supplies $supply] 1] {lindex $shape 0}]]
        if {$layers ne "M9"} {
            fail "$view has $supply on $layers, not on M9 alone"
        }
    }
    if {[dict exists $lef_supplies $supply] && [dict exists $def_supplies $supply]} {
        if {[shape_key [lindex [dict get $lef_supplies $supply] 1]] ne [shape_key [lindex [dict get $def_supplies $supply] 1]]} {
            fail "$top.lef has other $supply shapes than the DEF"
        } else {
            puts "handoff_check: $supply has [llength [lindex [dict get $lef_supplies $supply] 1]] M9 shapes in $top.lef, as in the DEF"
        }
    }
}
foreach {view supplies} [list $top.lef $lef_supplies "the DEF" $def_supplies] {
    set others [lsearch -all -inline -not -regexp [dict keys $supplies] {^(VDD|VSS)$}]
    if {[llength $others] > 0} {
        fail "$view has the supply pins $others beside VDD and VSS"
    }
}

set blocked {}
foreach obstruction [$master getObstructions] {
    lappend blocked [[$obstruction getTechLayer] getName]
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
    if {$layer ni $blocked} {
        fail "$top.lef has no obstruction on $layer"
    }
}

# edges and layers of the floorplan
# The read data and the clock enter on the south edge, expected data on the north
# edge, flags and the register port on the east, reset and scan on the west.
set edge_rules {
    {clk} south {M5}
    {rd_valid* rd_tag* rd_data*} south {M3 M5 M7}
    {exp_data*} north {M3 M5 M7}
    {fail_* reg_*} east {M4 M6}
    {rst_n scan_en scan_in* scan_out*} west {M4 M6}
}
set on_edge [dict create]
dict for {name pin} $lef_pins {
    set rule ""
    foreach {patterns edge layers} $edge_rules {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set rule [list $edge $layers]
                break
            }
        }
        if {$rule ne ""} {
            break
        }
    }
    if {$rule eq ""} {
        fail "$top.lef pin $name is on no edge of the floorplan"
        continue
    }
    lassign $rule edge layers
    foreach shape [lindex $pin 1] {
        lassign $shape layer x1 y1 x2 y2
        if {$layer ni $layers} {
            fail "$top.lef pin $name is on $layer, and the $edge edge takes $layers"
        }
        set touches [dict get [dict create south [expr {$y1 == 0}] north [expr {$y2 == [lindex $lef_size 1]}] \
            west [expr {$x1 == 0}] east [expr {$x2 == [lindex $lef_size 0]}]] $edge]
        if {!$touches} {
            fail "$top.lef pin $name does not touch the $edge edge"
        }
        dict lappend on_edge $edge [list $name $layer [expr {($x1 + $x2) / 2000.0}] [expr {($y1 + $y2) / 2000.0}]]
    }
}

# pin map by edge, and the lanes in order along the long edges
foreach edge {south north east west} {
    if {![dict exists $on_edge $edge]} {
        fail "no pin on the $edge edge"
        continue
    }
    set pins [dict get $on_edge $edge]
    set axis [expr {$edge in {south north} ? 2 : 3}]
    set along [lmap pin $pins {lindex $pin $axis}]
    puts [format "handoff_check: %s edge %d pins on %s from %.3f to %.3f um" $edge [llength $pins] \
        [lsort -unique [lmap pin $pins {lindex $pin 1}]] [tcl::mathfunc::min {*}$along] [tcl::mathfunc::max {*}$along]]
}
set lanes [llength [lsearch -all [dict keys $netlist_ports] {rd_valid\[*}]]
foreach {edge groups} {south {rd_valid 1 rd_tag 32 rd_data 288} north {exp_data 288}} {
    set spans [dict create]
    foreach pin [dict get $on_edge $edge] {
        lassign $pin name layer x y
        if {![regexp {^(\w+)\[(\d+)\]$} $name -> bus bit] || ![dict exists $groups $bus]} {
            continue
        }
        dict lappend spans [expr {$bit / [dict get $groups $bus]}] $x
    }
    set previous_end -1
    for {set lane 0} {$lane < $lanes} {incr lane} {
        if {![dict exists $spans $lane]} {
            fail "lane $lane has no pins on the $edge edge"
            continue
        }
        set low [tcl::mathfunc::min {*}[dict get $spans $lane]]
        set high [tcl::mathfunc::max {*}[dict get $spans $lane]]
        if {$low <= $previous_end} {
            fail "lane $lane pins on the $edge edge start at $low um, before lane [expr {$lane - 1}] ends"
        }
        set previous_end $high
        puts [format "handoff_check: %s edge lane %d from %.3f to %.3f um" $edge $lane $low $high]
    }
}
set clock_x [lindex [lsearch -inline -index 0 [dict get $on_edge south] clk] 2]
set middle [expr {[lindex $lef_size 0] / 2000.0}]
if {$clock_x eq "" || abs($clock_x - $middle) > 0.1} {
    fail "clk is at x = $clock_x um, away from the middle of the south edge at $middle um"
} else {
    puts [format "handoff_check: clk at x = %.3f um on the south edge" $clock_x]
}

# timing views
set models {}
foreach corner $corners {
    lappend models ${top}_$corner $corner "functional mode"
}
foreach corner $shift_corners {
    lappend models ${top}_shift_$corner $corner "shift mode"
}
foreach {library corner described} $models {
    set lib_file $handoff_dir/$library.lib
    if {[catch {read_liberty $lib_file} message]} {
        fail "$lib_file does not load: $message"
        continue
    }
    if {[llength [get_lib_cells -quiet $library/$top]] == 0} {
        fail "$lib_file holds no cell $top"
        continue
    }
    set found [dict create]
    foreach pin [get_lib_pins $library/$top/*] {
        if {![$pin is_bus]} {
            dict set found [get_property $pin name] [get_property $pin direction]
        }
    }
    compare_ports $library.lib $found

    # nominal conditions of the corner's cell library
    set model_head [string range [read_text $lib_file] 0 20000]
    set in [open [lindex [set ::LIBS_$corner] 0]]
    set kit_head [read $in 20000]
    close $in
    foreach attribute {nom_voltage nom_temperature} {
        set pattern "\\m$attribute\\s*:\\s*(\[-0-9.eE+\]+)\\s*;"
        if {![regexp $pattern $model_head -> model_value] || ![regexp $pattern $kit_head -> kit_value] \
                || $model_value != $kit_value} {
            fail "$library.lib does not have the $corner cell library's $attribute"
        }
    }
    if {![regexp "\\mcomment\\s*:\\s*\"\[^\"\]*$described" $model_head]} {
        fail "$library.lib does not say that it models the $described"
    }
}

# parasitics
set in [open $handoff_dir/$top.spef]
set design ""
set name_map [dict create]
set found [dict create]
set section ""
while {[gets $in line] >= 0} {
    if {[regexp {^\*D_NET\M} $line]} {
        break
    }
    regexp {^\*DESIGN\s+"([^"]*)"} $line -> design
    if {[regexp {^\*(NAME_MAP|PORTS)\s*$} $line -> section]} {
        continue
    }
    if {$section eq "NAME_MAP" && [regexp {^(\*\d+)\s+(\S+)$} $line -> index name]} {
        dict set name_map $index $name
    } elseif {$section eq "PORTS" && [regexp {^(\S+)\s+([IOB])\M} $line -> name direction]} {
        if {[dict exists $name_map $name]} {
            set name [dict get $name_map $name]
        }
        dict set found [string map {\\ ""} $name] [dict get {I input O output B inout} $direction]
    }
}
close $in
if {$design ne $top} {
    fail "$top.spef is written for the design '$design'"
}
compare_ports $top.spef $found

# paths of this machine
# Every delivered file, the GDS included, is searched as bytes.
set tainted 0
foreach file $delivered {
    set in [open $handoff_dir/$file rb]
    set text [read $in]
    close $in
    set found {}
    foreach fragment {/opt/ /work/ /var/ build/} {
        if {[string first $fragment $text] >= 0} {
            lappend found $fragment
        }
    }
    if {[llength $found] > 0} {
        fail "$file holds the paths [join $found {, }]"
        incr tainted
    }
}
if {$tainted == 0} {
    puts "handoff_check: the [llength $delivered] delivered files hold no path of the build machine"
}

if {$failures > 0} {
    puts "handoff_check: FAIL $failures findings"
    exit 1
}
puts "handoff_check: PASS"
