# Size, slack at each corner and the clock tree of a stage, in
# reports/STAGE.txt beside the worst paths

proc report_stage {stage} {
    set reports $::build/reports
    file mkdir $reports
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    set cells 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
        if {[string match FILLER* [$master getName]]} continue
        incr cells
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

    set summary [open $reports/$stage.txt w]
    puts $summary [format "cells %d, cell area %.1f um2, utilization %.1f%%" \
        $cells $area [expr {100.0 * $area / $core_area}]]
    foreach scene $::corners {
        puts $summary [format "%s setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps, tns %.1f ps" $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
    foreach scene $::corners {
        with_output_to_variable latency { report_clock_latency -scenes $scene -digits 1 }
        with_output_to_variable skew { report_clock_skew -scenes $scene -digits 1 }
        puts $summary "$scene clock latency\n[string trim $latency]"
        puts $summary "$scene clock skew\n[string trim $skew]"
    }
    close $summary
    puts [exec cat $reports/$stage.txt]

    foreach scene $::corners {
        report_checks -path_delay max -scene $scene -group_path_count 10 -digits 1 \
            -fields {slew cap fanout} > $reports/${stage}_setup_$scene.rpt
        report_checks -path_delay min -scene $scene -group_path_count 10 -digits 1 \
            > $reports/${stage}_hold_$scene.rpt
    }
}
