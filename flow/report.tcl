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
