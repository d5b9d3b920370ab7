# Clock arrivals of the routed design at SS, TT and FF: all registers, the
# registers on port paths about their mean, and at the top each tile's pin
# with the strip registers that face it

source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
load_stage final
read_spef $build/final.spef
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

proc arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
    list $early $late
}
proc clock_pins {insts} {
    set pins {}
    foreach name [lsort -unique $insts] {
        set pin [get_pins -quiet $name/CLK]
        if {[llength $pin] && ![get_property [get_cells $name] is_macro]} { lappend pins $pin }
    }
    return $pins
}
proc middle {pin scene} {
    set times [arrival $pin $scene]
    if {$times eq ""} { return "" }
    expr {([lindex $times 0] + [lindex $times 1]) / 2}
}
proc spread {pins scene} {
    set times [lsearch -all -inline -not [lmap pin $pins { middle $pin $scene }] {}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set worst [tcl::mathfunc::max {*}[lmap time $times { expr {abs($time - $mean)} }]]
    list [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $worst
}
proc registers_of {from to} {
    set insts {}
    if {[llength $from]} {
        lappend insts {*}[get_fanout -from $from -endpoints_only -only_cells]
    }
    if {[llength $to]} {
        lappend insts {*}[get_fanin -to $to -startpoints_only -only_cells]
    }
    lsearch -all -inline -not -exact [lmap inst $insts { get_full_name $inst }] {}
}

set report [open $build/reports/clock.txt w]
set registers [all_registers -edge_triggered -clock_pins]
set registers [lsearch -all -inline -not -exact [lmap pin $registers {
    expr {[get_property [$pin instance] is_macro] ? "" : $pin}
}] {}]
set data_inputs [lsearch -all -inline -not -exact [lmap port [all_inputs -no_clocks] {
    expr {[get_name $port] eq "scan_en" ? "" : $port}
}] {}]
set port_registers [clock_pins [registers_of $data_inputs [all_outputs]]]

foreach scene $corners {
    lassign [spread $registers $scene] count mean low high worst
    puts $report [format "%s registers %d: %.1f to %.1f ps, mean %.1f ps" $scene $count $low $high $mean]
    lassign [spread $port_registers $scene] count mean low high worst
    puts $report [format "%s port registers %d: %.1f to %.1f ps, mean %.1f ps, at most %.1f ps from it" \
        $scene $count $low $high $mean $worst]
}

# Tile pins and the strip registers facing them. The tile's own registers
# follow its pin by the insertion delay of its view.
if {$::env(LEVEL) eq "top"} {
    foreach tile [lsort [lmap inst [get_cells u_tile*] { expr {[get_property $inst is_macro] ? [get_full_name $inst] : ""} }]] {
        if {$tile eq ""} continue
        set inputs [get_pins $tile/in_data*]
        set outputs [get_pins $tile/out_data*]
        set strips [clock_pins [registers_of $outputs $inputs]]
        foreach scene $corners {
            lassign [arrival [get_pins $tile/clk] $scene] early late
            lassign [spread $strips $scene] count mean low high worst
            puts $report [format "%s %s pin %.1f:%.1f ps, %d strip registers %.1f to %.1f ps, mean %.1f ps" \
                $scene $tile $early $late $count $low $high $mean]
        }
    }
}
close $report
puts [exec cat $build/reports/clock.txt]
