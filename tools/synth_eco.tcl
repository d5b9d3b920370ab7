# ECO synthesis: gatesyn tools/synth_eco.tcl cells=CELL.. KEY=VALUE.. -- SOURCES..
# The base's script runs unchanged, with every ASAP7 cell barred beside its
# own list but for the logic kinds named by cells (the spare mix) and the
# registers, clock gates and tie cells that the RTL needs.

set allowed {DFFHQN* ICG* TIEHI* TIELO*}
foreach word $argv {
    if {$word eq "--"} { break }
    if {[regexp {^cells=(.*)$} $word -> cell]} { lappend allowed $cell }
}
if {[llength $allowed] == 4} {
    error "synth_eco.tcl: no cells=CELL given"
}

# synth.tcl calls set_dont_use once, after reading the libraries, so the
# spare mix is barred from there. gatesyn adds the lists of both calls.
rename set_dont_use base_set_dont_use
proc set_dont_use {cells} {
    base_set_dont_use $cells
    set barred {}
    foreach cell [get_lib_cells *_ASAP7_75t_L] {
        set name [get_name $cell]
        set keep 0
        foreach pattern $::allowed {
            if {[string match $pattern $name]} { set keep 1 }
        }
        if {!$keep} { lappend barred $name }
    }
    base_set_dont_use $barred
    puts "synth_eco: [llength $barred] cells barred, kept [join $::allowed { }]"
}

source [file join [file dirname [info script]] synth.tcl]
