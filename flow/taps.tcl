# Well taps in every row segment, at both ends and at most a set distance
# apart. The kit's tap rule leaves short rows empty, such as the register
# strips and channels at the top, so the rows are walked here one by one.

proc place_row_taps {master_name distance} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set step_limit [ord::microns_to_dbu $distance]
    set tap_width [$master getWidth]
    set count 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set site_width [[$row getSite] getWidth]
        set span [expr {[$box dx] - $tap_width}]
        if {$span < 0} continue
        set steps [expr {max(1, int(ceil($span / double($step_limit))))}]
        set last -1
        for {set i 0} {$i <= $steps} {incr i} {
            set offset [expr {int(round($span * $i / double($steps) / $site_width)) * $site_width}]
            if {$offset == $last} continue
            set last $offset
            set tap [odb::dbInst_create $block $master "TAP_[incr count]"]
            $tap setOrient [$row getOrient]
            $tap setLocation [expr {[$box xMin] + $offset}] [$box yMin]
            $tap setPlacementStatus FIRM
        }
    }
    puts "taps: $count in [llength [$block getRows]] row segments"
}
