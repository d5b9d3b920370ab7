# Spare cells for metal-only changes, and the revision tie cells
#
# Groups of spare gates go where the standard cells are, so a later fix
# finds a complete group near the logic it changes. The core is cut into
# bins, each bin gets a share of the groups by its standard-cell area, and
# each group is packed into the emptiest spot near the centroid of the cells
# it serves. Detailed placement legalizes the groups with the rest.

source $::env(FLOW_DIR)/setup.tcl
load_stage 4_gplace

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {round($value * $::dbu)} }
proc microns {value} { expr {double($value) / $::dbu} }

# Group content, in the order the cells are packed
set kinds {
    nand2 NAND2x1_ASAP7_75t_L 2
    nor2  NOR2x1_ASAP7_75t_L 1
    xor2  XOR2x2_ASAP7_75t_L 1
    inv   INVx1_ASAP7_75t_L 2
    aoi21 AOI21x1_ASAP7_75t_L 1
    oai21 OAI21x1_ASAP7_75t_L 1
    ao21  AO21x1_ASAP7_75t_L 1
    buf   BUFx2_ASAP7_75t_L 1
    hold  HB4xp67_ASAP7_75t_L 1
    flop  SDFHx1_ASAP7_75t_L 1
    tiehi TIEHIx1_ASAP7_75t_L 1
    tielo TIELOx1_ASAP7_75t_L 1
}

# A master missing from the library is replaced by the nearest drive of the
# same function, and the log says so.
proc drive_of {name} {
    if {[regexp {x(\d+)(?:p(\d+))?_} $name -> whole part]} {
        return [expr {$whole + ($part eq "" ? 0 : double("0.$part"))}]
    }
    return 0
}
set masters [dict create]
set group_area 0
foreach {kind name count} $kinds {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        regexp {^([A-Z0-9]+)x} $name -> function
        set best ""
        foreach lib [$db getLibs] {
            foreach candidate [$lib getMasters] {
                set candidate_name [$candidate getName]
                if {![regexp "^${function}x.*_ASAP7_75t_L\$" $candidate_name]} continue
                set gap [expr {abs([drive_of $candidate_name] - [drive_of $name])}]
                if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $candidate] }
            }
        }
        if {$best eq ""} { error "spares: no master of the kind of $name" }
        set master [lindex $best 1]
        puts "spares: $name is not in the library, [$master getName] takes its place"
    }
    dict set masters $kind $master
    set group_area [expr {$group_area + $count * [$master getWidth] * [$master getHeight]}]
}

# Standard cells: no macros, taps, fill, tie cells or spares
proc is_standard {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} { return 0 }
    if {[regexp {^(TAPCELL|FILLER|TIEHI|TIELO)} $name]} { return 0 }
    if {[string match spare_* [$inst getName]]} { return 0 }
    return 1
}

set die [$block getDieArea]
set core [$block getCoreArea]
set bin [um $::env(SPARE_BIN)]
set columns [expr {int(ceil(double([$core dx]) / $bin))}]
set rows [expr {int(ceil(double([$core dy]) / $bin))}]

# At the top the channels between stacked tiles take no group: their rows
# are for repeaters and hold cells, and the band and margins hold the logic.
set tiles [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "cfo_tile" ? $inst : [continue]}
}]
set tile_boxes [lsort -integer -index 1 [lmap tile $tiles {
    set box [$tile getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]]
set channels {}
foreach lower [lrange $tile_boxes 0 end-1] upper [lrange $tile_boxes 1 end] {
    set gap [expr {[lindex $upper 1] - [lindex $lower 3]}]
    if {$gap > 0 && $gap <= [um 12]} {
        lappend channels [list [lindex $lower 0] [lindex $lower 3] [lindex $lower 2] [lindex $upper 1]]
    }
}
proc in_channel {x y} {
    foreach box $::channels {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    return 0
}

# Cell area per bin
set cell_area 0
set cell_count 0
array set bin_cells {}
foreach inst [$block getInsts] {
    if {![is_standard $inst]} continue
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight]}]
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    lassign [$inst getLocation] x y
    set x [expr {$x + [$master getWidth] / 2}]
    set y [expr {$y + [$master getHeight] / 2}]
    if {[in_channel $x $y]} continue
    set i [expr {min($columns - 1, max(0, ($x - [$core xMin]) / $bin))}]
    set j [expr {min($rows - 1, max(0, ($y - [$core yMin]) / $bin))}]
    lappend bin_cells($i,$j) [list $x $y $area]
}
set count [expr {int(round($::env(SPARE_SHARE) * $cell_area / $group_area))}]
puts [format "spares: %d standard cells, %.1f um2; group %.3f um2; %d groups for %.1f%%" \
    $cell_count [expr {$cell_area / double($dbu * $dbu)}] [expr {$group_area / double($dbu * $dbu)}] \
    $count [expr {100.0 * $::env(SPARE_SHARE)}]]

# Largest remainder: each bin takes the whole part of its share, and the
# bins with the largest remainders take one more until the count is met.
set total_binned 0
foreach key [array names bin_cells] {
    set area 0
    foreach cell $bin_cells($key) { set area [expr {$area + [lindex $cell 2]}] }
    set bin_area($key) $area
    set total_binned [expr {$total_binned + $area}]
}
set given 0
set remainders {}
foreach key [array names bin_area] {
    set share [expr {double($count) * $bin_area($key) / $total_binned}]
    set groups($key) [expr {int($share)}]
    incr given $groups($key)
    lappend remainders [list $key [expr {$share - int($share)}]]
}
foreach item [lrange [lsort -real -decreasing -index 1 $remainders] 0 [expr {$count - $given - 1}]] {
    incr groups([lindex $item 0])
}

# Targets: a bin with several groups is cut into as many parts of equal
# cell area along its longer side, and each part's centroid is a target.
set targets {}
foreach key [lsort -dictionary [array names groups]] {
    set parts $groups($key)
    if {$parts == 0} continue
    set cells [lsort -integer -index 0 $bin_cells($key)]
    set step [expr {double($bin_area($key)) / $parts}]
    set sum 0
    set part 0
    set left [llength $cells]
    set sx 0
    set sy 0
    set sa 0
    foreach cell $cells {
        lassign $cell x y area
        set sx [expr {$sx + $x * double($area)}]
        set sy [expr {$sy + $y * double($area)}]
        set sa [expr {$sa + $area}]
        set sum [expr {$sum + $area}]
        incr left -1
        if {$sa > 0 && ($sum >= ($part + 1) * $step - 1 || $left == 0)} {
            lappend targets [list [expr {round($sx / $sa)}] [expr {round($sy / $sa)}] $key]
            incr part
            set sx 0
            set sy 0
            set sa 0
        }
    }
}

# Reach: where a standard cell lies farther than SPARE_REACH from every
# target, another group goes to the cell nearest the centroid of the cells
# left out near it, since the centroid itself may fall on a tile.
# By area alone the top's south margin, with the packet node's input
# registers and header decode, got no group, and an ECO there had to take
# spares 80 to 120 um away.
if {[info exists ::env(SPARE_REACH)] && $::env(SPARE_REACH) ne ""} {
    set reach [um $::env(SPARE_REACH)]
    set all_cells [concat {*}[lmap key [array names bin_cells] { set bin_cells($key) }]]
    set added 0
    while {1} {
        set far ""
        set far_distance 0
        set distances {}
        foreach cell $all_cells {
            lassign $cell x y
            set nearest Inf
            foreach target $targets {
                set d [expr {hypot($x - [lindex $target 0], $y - [lindex $target 1])}]
                if {$d < $nearest} { set nearest $d }
            }
            lappend distances $nearest
            if {$nearest > $far_distance} {
                set far $cell
                set far_distance $nearest
            }
        }
        if {$far_distance <= $reach} break
        lassign $far fx fy
        set sx 0.0
        set sy 0.0
        set sa 0.0
        foreach cell $all_cells d $distances {
            lassign $cell x y area
            if {$d > $reach && hypot($x - $fx, $y - $fy) <= $reach} {
                set sx [expr {$sx + $x * double($area)}]
                set sy [expr {$sy + $y * double($area)}]
                set sa [expr {$sa + $area}]
            }
        }
        set cx [expr {$sx / $sa}]
        set cy [expr {$sy / $sa}]
        set best Inf
        foreach cell $all_cells d $distances {
            lassign $cell x y
            set e [expr {hypot($x - $cx, $y - $cy)}]
            if {$d > $reach && hypot($x - $fx, $y - $fy) <= $reach && $e < $best} {
                set best $e
                set tx $x
                set ty $y
            }
        }
        set i [expr {min($columns - 1, max(0, ($tx - [$core xMin]) / $bin))}]
        set j [expr {min($rows - 1, max(0, ($ty - [$core yMin]) / $bin))}]
        lappend targets [list $tx $ty $i,$j]
        incr added
        puts [format "reach: a cell %.1f um from every group at (%.1f, %.1f), one group more at (%.1f, %.1f)" \
            [microns $far_distance] [microns $fx] [microns $fy] [microns $tx] [microns $ty]]
    }
    puts "reach: $added groups added for a reach of $::env(SPARE_REACH) um"
}

# Occupancy on a grid of one site row by a micron: placed area per slot
# against the slot's area, and macros with a halo as full. Slots off the
# rows stay unusable.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set slot_x [um 1]
array set row_orient {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set j [expr {([$box yMin] - [$core yMin]) / $row_height}]
    set row_orient($j) [$row getOrient]
    for {set x [$box xMin]} {$x + $slot_x <= [$box xMax]} {incr x $slot_x} {
        set usable([expr {($x - [$core xMin]) / $slot_x}],$j) 1
    }
}
array set occupied {}
set halo [um 1]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} && ![$master isBlock]} {
        set j [expr {([$box yMin] - [$core yMin]) / $row_height}]
        for {set i [expr {([$box xMin] - [$core xMin]) / $slot_x}]} {$i <= ([$box xMax] - 1 - [$core xMin]) / $slot_x} {incr i} {
            set occupied($i,$j) 1e9
        }
        continue
    }
    if {[$master isBlock]} {
        for {set y [expr {[$box yMin] - $halo}]} {$y < [$box yMax] + $halo} {incr y $row_height} {
            for {set x [expr {[$box xMin] - $halo}]} {$x < [$box xMax] + $halo} {incr x $slot_x} {
                set occupied([expr {($x - [$core xMin]) / $slot_x}],[expr {($y - [$core yMin]) / $row_height}]) 1e9
            }
        }
        continue
    }
    set key [expr {(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $slot_x}],[expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $row_height}]
    set occupied($key) [expr {[info exists occupied($key)] ? $occupied($key) : 0}]
    set occupied($key) [expr {$occupied($key) + double([$box dx]) * [$box dy] / ($slot_x * $row_height)}]
}

# Best spot for a footprint of a few rows by some slots: the least covered
# window within a search radius, a little distance weighed in.
proc best_spot {x y rows_used slots radius {claim 1.0}} {
    set i0 [expr {($x - [$::core xMin]) / $::slot_x - $slots / 2}]
    set j0 [expr {($y - [$::core yMin]) / $::row_height - $rows_used / 2}]
    set reach_i [expr {$radius / $::slot_x}]
    set reach_j [expr {$radius / $::row_height}]
    set best ""
    for {set dj -$reach_j} {$dj <= $reach_j} {incr dj} {
        for {set di -$reach_i} {$di <= $reach_i} {incr di} {
            set i [expr {$i0 + $di}]
            set j [expr {$j0 + $dj}]
            set cover 0.0
            set ok 1
            for {set r 0} {$r < $rows_used && $ok} {incr r} {
                for {set s 0} {$s < $slots} {incr s} {
                    set key [expr {$i + $s}],[expr {$j + $r}]
                    if {![info exists ::usable($key)]} { set ok 0; break }
                    if {[info exists ::occupied($key)]} { set cover [expr {$cover + $::occupied($key)}] }
                }
            }
            if {!$ok} continue
            set distance [expr {hypot($di * $::slot_x, $dj * $::row_height) / $::dbu}]
            set score [expr {$cover + 0.05 * $distance}]
            if {$best eq "" || $score < [lindex $best 0]} { set best [list $score $i $j] }
        }
    }
    if {$best eq ""} { error "spares: no room within [microns $radius] um of ([microns $x], [microns $y])" }
    lassign $best score i j
    for {set r 0} {$r < $rows_used} {incr r} {
        for {set s 0} {$s < $slots} {incr s} {
            set key [expr {$i + $s}],[expr {$j + $r}]
            set ::occupied($key) [expr {([info exists ::occupied($key)] ? $::occupied($key) : 0) + $claim}]
        }
    }
    list $i $j
}

# Cells packed row by row from the spot's lower left corner
proc pack {insts i j rows_used {status PLACED}} {
    set width 0
    foreach inst $insts { incr width [[$inst getMaster] getWidth] }
    set row_width [expr {($width + $rows_used - 1) / $rows_used}]
    set x0 [expr {[$::core xMin] + ($i * $::slot_x + $::site_width - 1) / $::site_width * $::site_width}]
    set x $x0
    set r 0
    foreach inst $insts {
        if {$x > $x0 && $x - $x0 + [[$inst getMaster] getWidth] > $row_width + $::site_width * 4 && $r < $rows_used - 1} {
            incr r
            set x $x0
        }
        set row [expr {$j + $r}]
        $inst setOrient $::row_orient($row)
        $inst setLocation $x [expr {[$::core yMin] + $row * $::row_height}]
        $inst setPlacementStatus $status
        incr x [[$inst getMaster] getWidth]
    }
}

# The groups
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set rows_used 4
set slots [expr {int(ceil(double($group_area) / $row_height / $rows_used / $slot_x)) + 1}]
set index 0
set centres {}
set record [open $build/spare_groups.txt w]
puts $record "# group, bin and target in um; generated by flow/spares.tcl"
# Groups are numbered by bin, row by row from the south-west corner.
set targets [lsort -integer -index 3 [lmap target $targets {
    lassign [split [lindex $target 2] ,] i j
    list {*}$target [expr {$j * $columns + $i}]
}]]
foreach target $targets {
    lassign $target x y
    set group [format %02d $index]
    set insts {}
    set members [dict create]
    foreach {kind name number} $kinds {
        for {set n 0} {$n < $number} {incr n} {
            set inst [odb::dbInst_create $block [dict get $masters $kind] spare_${group}_${kind}_$n]
            dict set members $kind $n $inst
            lappend insts $inst
        }
    }
    set low [odb::dbNet_create $block spare_${group}_tie_low]
    set high [odb::dbNet_create $block spare_${group}_tie_high]
    [[dict get $members tielo 0] findITerm L] connect $low
    [[dict get $members tiehi 0] findITerm H] connect $high

    # Gate inputs low and outputs open. The flop shifts with its chain and
    # takes its clock from the tree builder, so it is not held.
    foreach inst $insts {
        set kind [lindex [split [$inst getName] _] 2]
        if {$kind in {tiehi tielo flop}} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $low }
        }
    }
    # scan_en stays held from global placement until its tree is built
    set flop [dict get $members flop 0]
    [$flop findITerm D] connect $low
    $scan_enable setDoNotTouch 0
    [$flop findITerm SE] connect $scan_enable
    $scan_enable setDoNotTouch 1
    [$flop findITerm CLK] connect $clock_net
    foreach inst $insts {
        if {$inst ne $flop} { $inst setDoNotTouch 1 }
    }

    # A group added for reach may stand by a full channel: it looks up to
    # three times as far before the stage gives up.
    set radius [um $::env(SPARE_RADIUS)]
    while {[catch {best_spot $x $y $rows_used $slots $radius} spot]} {
        if {$radius >= 3 * [um $::env(SPARE_RADIUS)]} { error $spot }
        set radius [expr {$radius + [um $::env(SPARE_RADIUS)]}]
    }
    lassign $spot i j
    pack $insts $i $j $rows_used
    puts $record [format "%s %s %.2f %.2f" $group [lindex $target 2] [microns $x] [microns $y]]
    lappend centres [list [expr {[$core xMin] + $i * $slot_x + $slots * $slot_x / 2}] \
        [expr {[$core yMin] + ($j + $rows_used / 2) * $row_height}]]
    incr index
}
close $record
puts "spares: $index groups of [expr {[llength $kinds] / 3}] kinds, $slots um by $rows_used rows each"

# Revision cells: each bit's pair side by side next to the sinks of the one
# that drives it. Their names come from the RTL's generate blocks.
set revision [dict create]
set found 0
foreach inst [$block getInsts] {
    if {[regexp {u_revision\.g_bit\\?\[(\d+)\\?\]\.u_(high|low)$} [$inst getName] -> bit side]} {
        dict set revision $bit $side $inst
        incr found
    }
}
if {$found != $::env(REVISION_CELLS)} {
    error "spares: found $found revision cells, expected $::env(REVISION_CELLS)"
}
dict for {bit pair} [lsort -stride 2 -integer -index 0 $revision] {
    if {[dict size $pair] != 2} { error "spares: revision bit $bit has no pair" }
    set sx 0
    set sy 0
    set sinks 0
    foreach side {high low} {
        set inst [dict get $pair $side]
        $inst setDoNotTouch 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL"} continue
            foreach load [$net getITerms] {
                if {[$load getInst] eq $inst} continue
                lassign [$load getAvgXY] ok lx ly
                if {!$ok} { lassign [[$load getInst] getLocation] lx ly }
                incr sx $lx
                incr sy $ly
                incr sinks
            }
        }
    }
    if {$sinks == 0} { error "spares: revision bit $bit drives nothing" }
    set width [expr {[[[dict get $pair high] getMaster] getWidth] + [[[dict get $pair low] getMaster] getWidth]}]
    # The pair is held in place, so that legalization keeps its two cells
    # side by side, and its spot is closed to the next pair.
    lassign [best_spot [expr {$sx / $sinks}] [expr {$sy / $sinks}] 1 [expr {int(ceil(double($width) / $slot_x))}] [um 3] 1e9] i j
    pack [list [dict get $pair high] [dict get $pair low]] $i $j 1 FIRM
}
puts "revision cells: $found"

# Largest distance from a standard cell to a group centre, for the log;
# scripts/spare_report.py measures the placed result.
set worst 0
foreach inst [$block getInsts] {
    if {![is_standard $inst]} continue
    lassign [$inst getLocation] x y
    set nearest ""
    foreach centre $centres {
        set d [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
        if {$nearest eq "" || $d < $nearest} { set nearest $d }
    }
    if {$nearest ne "" && $nearest > $worst} { set worst $nearest }
}
puts [format "spares: largest distance from a standard cell to a group %.1f um" [microns $worst]]

global_connect
save_stage 4_spares
