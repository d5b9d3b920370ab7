# Hold cells of a stage by the class of the pin that their chain ends at,
# and the scan hops that cross from one clock leaf to another

source $::env(FLOW_DIR)/setup.tcl
read_db $build/$::env(STAGE).odb
set block [ord::get_db_block]

# Repair names its hold cells hold*. The spare groups' HB cells are named
# spare_* and stay out of the counts, listed apart.
proc is_hold {inst} { string match hold* [$inst getName] }
proc is_spare {inst} { regexp {^spare_\d+_[a-z0-9]+_\d+$} [$inst getName] }

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc from_input_port {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return 1 }
    }
    return 0
}

# the first net ahead of a chain of hold cells
proc chain_source {inst} {
    while {1} {
        set net [[$inst findITerm A] getNet]
        set driver [driver_of $net]
        if {$driver eq "" || ![is_hold [$driver getInst]]} { return $net }
        set inst [$driver getInst]
    }
}

proc sink_class {iterm source} {
    set master [[$iterm getInst] getMaster]
    set name [$master getName]
    set pin [[$iterm getMTerm] getName]

    # an inverter or buffer ahead of an output port
    if {[regexp {^(INV|BUF)} $name]} {
        foreach bterm [[[[$iterm getInst] findITerm Y] getNet] getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { return output_port }
        }
    }
    if {[string match fakeram* $name]} { return sram }
    if {[$master isBlock]} { return tile }
    if {[string match SDFH* $name] && $pin eq "SI"} { return scan }
    if {[string match SDFH* $name] && [from_input_port $source]} { return input_port }
    if {[string match SDFH* $name]} { return register }
    return other
}

# class of every pin that a chain of hold cells reaches
proc chain_classes {inst source} {
    set classes {}
    set net [[$inst findITerm Y] getNet]
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend classes output_port }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[is_hold [$iterm getInst]]} {
            lappend classes {*}[chain_classes [$iterm getInst] $source]
        } else {
            lappend classes [sink_class $iterm $source]
        }
    }
    lsort -unique $classes
}

set order {scan input_port output_port sram tile register other}
set counts [dict create]
set ends [dict create]
set masters [dict create]
foreach class $order {
    dict set counts $class 0
    dict set ends $class 0
}
set total 0
foreach inst [$block getInsts] {
    if {![is_hold $inst]} continue
    incr total
    dict incr masters [[$inst getMaster] getName]
    set source [chain_source $inst]
    set classes [chain_classes $inst $source]
    set class other
    foreach candidate $order {
        if {$candidate in $classes} { set class $candidate; break }
    }
    dict incr counts $class

    # chain heads count the ends
    set driver [driver_of [[$inst findITerm A] getNet]]
    if {$driver eq "" || ![is_hold [$driver getInst]]} { dict incr ends $class }
}

# scan hops by clock leaf
proc clock_leaf {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} { return "" }
    $net getName
}
proc launch_register {net} {
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set name [[$inst getMaster] getName]
        if {[string match SDFH* $name]} { return $inst }
        if {![string match BUF* $name] && ![string match HB* $name]} { return "" }
        set net [[$inst findITerm A] getNet]
    }
}
set hops 0
set crossing 0
set spare_hops 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set launch [launch_register [[$inst findITerm SI] getNet]]
    if {$launch eq ""} continue
    incr hops
    if {[clock_leaf $launch] ne [clock_leaf $inst]} { incr crossing }
    if {[is_spare $inst] || [is_spare $launch]} { incr spare_hops }
}

set spare_cells 0
set spare_holds 0
foreach inst [$block getInsts] {
    if {![is_spare $inst]} continue
    incr spare_cells
    if {[string match HB* [[$inst getMaster] getName]]} { incr spare_holds }
}

set report [open $build/reports/hold_cells_$::env(STAGE).txt w]
puts $report "hold cells $total in $::env(STAGE)"
puts $report [format "%-12s %6s %6s" class cells chains]
foreach class $order {
    puts $report [format "%-12s %6d %6d" $class [dict get $counts $class] [dict get $ends $class]]
}
puts $report "masters [lsort -stride 2 -index 1 -integer -decreasing $masters]"
puts $report "scan hops $hops, across clock leaves $crossing, into or out of spare flops $spare_hops"
puts $report "spare cells $spare_cells, of them HB spares $spare_holds, not counted above"
close $report
puts [exec cat $build/reports/hold_cells_$::env(STAGE).txt]
