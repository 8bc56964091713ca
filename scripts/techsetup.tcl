#!/usr/bin/env tclsh
# usage: tclsh scripts/techsetup.tcl [OUTPUT_DIR]

set out [file normalize [expr {[llength $argv] ? [lindex $argv 0] : "build/tech"}]]

if {![info exists ::env(FLOW_HOME)]} {
    puts stderr "techsetup: FLOW_HOME is not set"
    exit 1
}
set platform [file join $::env(FLOW_HOME) platforms asap7]
set vts {R L}
set corners {SS TT FF}
set macros {fakeregfile_64x64 fakeram_256x64 fakeram_256x128}

proc kit_file {path} {
    if {![file readable $path]} {
        puts stderr "techsetup: missing in the kit: $path"
        exit 1
    }
    return $path
}

proc copy_in {source folder} {
    file mkdir $folder
    set target [file join $folder [file tail $source]]
    file copy -force [kit_file $source] $target
    return $target
}

# liberty is written unzipped so every reader takes it as is
proc unzip_in {source folder} {
    file mkdir $folder
    set target [file join $folder [file rootname [file tail $source]]]
    set in [open [kit_file $source] rb]
    set text [zlib gunzip [read $in]]
    close $in
    set fh [open $target wb]
    puts -nonewline $fh $text
    close $fh
    return $target
}

# build beside the old set-up and swap at the end
set work $out.new
file delete -force $work
file mkdir $work

# lef
set tech_lef [copy_in $platform/lef/asap7_tech_1x_201209.lef $work/lef]
set cell_lefs {}
foreach vt $vts {
    lappend cell_lefs [copy_in $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef $work/lef]
}
set macro_lefs {}
foreach macro $macros {
    lappend macro_lefs [copy_in $platform/lef/$macro.lef $work/lef]
}

# liberty by corner
# The kit has one typical view (0.7 V, 25 C) of each macro, so the same file
# stands in every corner list and timing derates it by 10 %.
set macro_libs {}
foreach macro $macros {
    lappend macro_libs [copy_in $platform/lib/NLDM/$macro.lib $work/lib/macro]
}
foreach corner $corners {
    set libs {}
    foreach vt $vts {
        set vt_name ${vt}VT
        foreach family {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
            lassign [split $family _] group date
            lappend libs [unzip_in \
                $platform/lib/NLDM/asap7sc7p5t_${group}_${vt_name}_${corner}_nldm_$date.lib.gz \
                $work/lib/$corner]
        }
        lappend libs [copy_in \
            $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt_name}_${corner}_nldm_220123.lib \
            $work/lib/$corner]
    }
    set corner_libs($corner) [concat $libs $macro_libs]
}

# gds
# The kit ships no GDS for either macro, so the merge must allow them empty.
set cell_gds {}
foreach vt $vts {
    lappend cell_gds [copy_in $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds $work/gds]
}

# extraction rules and wire rc
set rcx_rules [copy_in $platform/rcx_patterns.rules $work/rcx]
set setrc $work/setrc.tcl
set fh [open $setrc w]
puts $fh "# layer values as the platform correlates them, in kohm/um and fF/um"
foreach {layer resistance capacitance} {
    M1 7.04175E-02 1e-10
    M2 4.62311E-02 1.84542E-01
    M3 3.63251E-02 1.53955E-01
    M4 2.03083E-02 1.89434E-01
    M5 1.93005E-02 1.71593E-01
    M6 1.18619E-02 1.76146E-01
    M7 1.25311E-02 1.47030E-01
} {
    puts $fh "set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance"
}
puts $fh ""
puts $fh "# M8 and M9 carry only power straps. The platform gives them no resistance, which"
puts $fh "# stops the grid analysis, so they take the extraction rules' sheet values."
puts $fh "set_layer_rc -layer M8 -resistance 8.4E-03"
puts $fh "set_layer_rc -layer M9 -resistance 8.9E-03"
puts $fh ""
puts $fh "# vias"
foreach {via resistance} {
    V1 1.72E-02 V2 1.72E-02 V3 1.72E-02 V4 1.18E-02
    V5 1.18E-02 V6 8.20E-03 V7 8.20E-03 V8 6.30E-03
} {
    puts $fh "set_layer_rc -via $via -resistance $resistance"
}
puts $fh ""
puts $fh "# wire estimates"
puts $fh "set_wire_rc -signal -resistance 3.23151E-02 -capacitance 1.73323E-01"
puts $fh "# The clock is estimated on M5 (19 ohm/um) in place of the platform's 51 ohm/um,"
puts $fh "# because the tree is routed on the upper layers."
puts $fh "set_wire_rc -clock -layer M5"
close $fh

# klayout technology
# The LEF paths are absolute, so a DEF streamed from any folder keeps its vias.
file mkdir $work/klayout
copy_in $platform/KLayout/asap7.lyp $work/klayout
set in [open [kit_file $platform/KLayout/asap7.lyt]]
set lyt [read $in]
close $in
set lef_entries ""
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
    append lef_entries "<lef-files>[string map [list $work $out] $lef]</lef-files>\n   "
}
regsub {<base-path>[^<]*</base-path>} $lyt "<base-path>$out/klayout</base-path>" lyt
regsub {<lef-files>[^<]*</lef-files>\s*} $lyt [string trimright $lef_entries] lyt
set fh [open $work/klayout/asap7.lyt w]
puts -nonewline $fh $lyt
close $fh

# refuse any SLVT or SRAM-threshold cell in what was written
set foreign {}
foreach file [glob -nocomplain $work/lef/* $work/lib/*/*] {
    set in [open $file]
    set text [read $in]
    close $in
    foreach {match name} [regexp -all -inline -line {^\s*(?:MACRO|cell\s*\(\s*"?)\s*([A-Za-z0-9_]+)} $text] {
        if {[regexp {_(SL|SRAM)$} $name]} {
            lappend foreign "[file tail $file]: $name"
        }
    }
}
foreach file $cell_gds {
    set in [open $file rb]
    set text [read $in]
    close $in
    if {[regexp {_ASAP7_75t_(SL|SRAM)\y} $text name]} {
        lappend foreign "[file tail $file]: $name"
    }
}
if {[llength $foreign]} {
    puts stderr "techsetup: SLVT or SRAM-threshold cells found:\n  [join $foreign "\n  "]"
    exit 1
}

# variables for every later stage
# Paths name the final folder, which replaces the work folder below.
proc final {paths} {
    global work out
    return [string map [list $work $out] $paths]
}
# Scan flops in synthesis and clock gates that it could infer are barred in the
# synthesis script only, so that the layout can still size both.
set dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQNx1_ASAP7*
}
set fillers {}
foreach vt $vts {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
set settings [list \
    PLATFORM_DIR $platform \
    TECH_LEF [final $tech_lef] \
    CELL_LEFS [final $cell_lefs] \
    MACRO_LEFS [final $macro_lefs] \
    LIBS_SS [final $corner_libs(SS)] \
    LIBS_TT [final $corner_libs(TT)] \
    LIBS_FF [final $corner_libs(FF)] \
    CELL_GDS [final $cell_gds] \
    SETRC [final $setrc] \
    RCX_RULES [final $rcx_rules] \
    SITE asap7sc7p5t \
    TAPCELL TAPCELL_ASAP7_75t_R \
    FILLERS $fillers \
    TIEHI TIEHIx1_ASAP7_75t_R/H \
    TIELO TIELOx1_ASAP7_75t_R/L \
    DONT_USE [string trim [regsub -all {\s+} $dont_use " "]] \
]

set fh [open $work/tech.tcl w]
foreach {name value} $settings {
    puts $fh [list set ::$name $value]
}
close $fh

set fh [open $work/tech.mk w]
foreach {name value} $settings {
    puts $fh "$name := $value"
}
close $fh

set fh [open $work/README w]
puts $fh "Generated by scripts/techsetup.tcl from $platform."
puts $fh "RVT and LVT cells only. The macros have LEF and one typical Liberty view, and no GDS."
close $fh

file delete -force $out
file rename $work $out
puts "techsetup: wrote $out"
