# Timing and size of the placed design at SS in func: scan flops, clock
# gates, derates and uncertainty in, clocks ideal before the tree

source $::env(FLOW_DIR)/setup.tcl
load_stage 6_place
estimate_parasitics -placement

set reports $build/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 10 -digits 1 \
    -fields {slew cap fanout} > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
check_setup -verbose > $reports/check_setup.rpt

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set area 0.0
set flops 0
set taps 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} continue
    if {[string match TAPCELL* $name]} { incr taps; continue }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[string match SDFH* $name]} { incr flops }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

set summary [open $reports/summary.txt w]
puts $summary [format "cells %d (scan flops %d, taps %d)" $cells $flops $taps]
puts $summary [format "cell area %.1f um2, core %.1f um2, utilization %.1f%%" \
    $area $core_area [expr {100.0 * $area / $core_area}]]
puts $summary [format "setup wns %.1f ps, tns %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $summary [format "hold wns %.1f ps" [sta::worst_slack -min]]
close $summary
puts [exec cat $reports/summary.txt]

# The stage fails on what must never reach routing: an unconstrained or
# unclocked endpoint, a macro off the die, off the grid or on another, and a
# supply pin left unconnected.
set faults {}
if {[file size $reports/check_setup.rpt] > 0} {
    lappend faults "check_setup reports problems ($reports/check_setup.rpt)"
}

set die [$block getDieArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        lappend faults "macro $name is not placed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend faults "macro $name lies outside the die"
    }
    if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
        lappend faults "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        lassign $other other_name other_box
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "macro $name overlaps $other_name"
        }
    }
    lappend macros [list $name $box]
}

set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
            if {$open_supplies <= 5} {
                lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            }
        }
    }
}
if {$open_supplies > 5} {
    lappend faults "[expr {$open_supplies - 5}] more supply pins are not connected"
}

puts "[llength $macros] macros checked, $open_supplies supply pins unconnected"
if {[llength $faults]} {
    foreach fault $faults { puts "FAIL  $fault" }
    error "the placed design has [llength $faults] faults"
}
