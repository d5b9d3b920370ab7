# Clock sections of the top: a register belongs to the tap and the clock
# gate that its clock passes through

proc clock_arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
    expr {($early + $late) / 2}
}

proc clock_source {inst} {
    set gate ""
    set iterm [$inst findITerm CLK]
    while {1} {
        set driver ""
        foreach candidate [[$iterm getNet] getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq ""} { error "[$inst getName]: no tap on the way to the clock pin" }
        set name [$driver getName]
        if {[string match ICG* [[$driver getMaster] getName]]} { set gate $name }
        if {[regexp {^clock_tap_buffer_(.*)$} $name -> section]} { return [list $section $gate] }
        set iterm [expr {$gate eq $name ? [$driver findITerm CLK] : [$driver findITerm A]}]
    }
}

proc clock_groups {} {
    set ::section_pins [dict create]
    set ::gate_pins [dict create]
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
        if {[[$inst getMaster] isBlock]} continue
        lassign [clock_source $inst] section gate
        dict lappend ::section_pins $section $pin
        if {$gate ne ""} { dict lappend ::gate_pins $gate $pin }
    }
}

proc mean_arrival {pins scene} {
    set times [lmap pin $pins { clock_arrival $pin $scene }]
    set times [lsearch -all -inline -not $times {}]
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}
