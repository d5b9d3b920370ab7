# Scan chains stitched by location after the first global placement, and a
# buffer tree on scan_en. SDFH has only QN, so every link inverts.

source $::env(FLOW_DIR)/setup.tcl
load_stage 4_spares

set block [ord::get_db_block]
set strip [ord::microns_to_dbu 5.4]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Order cells along horizontal strips, turning at each strip's end, from the
# south (or the north) so that the last strip runs towards the pins.
proc serpentine {insts from_north last_eastward} {
    set keyed [lmap inst $insts { list {*}[centre $inst] $inst }]
    set strips [dict create]
    foreach item $keyed {
        dict lappend strips [expr {[lindex $item 1] / $::strip}] $item
    }
    set order [lsort -integer [dict keys $strips]]
    if {$from_north} { set order [lreverse $order] }
    set eastward [expr {$last_eastward ^ (([llength $order] - 1) % 2)}]
    set result {}
    foreach key $order {
        set row [lsort -integer -index 0 [dict get $strips $key]]
        if {!$eastward} { set row [lreverse $row] }
        lappend result {*}[lmap item $row { lindex $item 2 }]
        set eastward [expr {!$eastward}]
    }
    return $result
}

# Split cells into parts of equal size along one axis.
proc split_by {insts axis parts} {
    set keyed [lsort -integer -index 0 [lmap inst $insts { list [lindex [centre $inst] $axis] $inst }]]
    set result {}
    set count [llength $keyed]
    for {set i 0} {$i < $parts} {incr i} {
        set first [expr {$i * $count / $parts}]
        set last [expr {($i + 1) * $count / $parts - 1}]
        lappend result [lmap item [lrange $keyed $first $last] { lindex $item 1 }]
    }
    return $result
}

proc output_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set net [odb::dbNet_create $::block "scan_link_[$inst getName]"]
        $iterm connect $net
    }
    return $net
}

# The old driver of a scan output is cut off, and removed with whatever
# fed only it (tie cells, the RTL's placeholder logic).
proc drive_port {port net} {
    set bterm [$::block findBTerm $port]
    set old [$bterm getNet]
    $bterm connect $net
    if {$old ne "NULL" && [llength [$old getITerms]] + [llength [$old getBTerms]] <= 1} {
        foreach iterm [$old getITerms] {
            if {[$iterm isOutputSignal]} { odb::dbInst_destroy [$iterm getInst] }
        }
        odb::dbNet_destroy $old
    }
}

# Links a chain: head net, then the cells in order; returns the tail net.
proc link_chain {head cells} {
    set net $head
    foreach cell $cells {
        [$cell findITerm SI] connect $net
        set net [output_net [$cell findITerm QN]]
    }
    return $net
}

proc port_net {port} {
    [$::block findBTerm $port] getNet
}

set flops [lsearch -all -inline -exact -index 1 \
    [lmap inst [$block getInsts] { list $inst [regexp {^SDFH} [[$inst getMaster] getName]] }] 1]
set flops [lmap item $flops { lindex $item 0 }]
set lengths {}
set spare_counts {}
proc spares_in {cells} {
    llength [lsearch -all -glob [lmap cell $cells { $cell getName }] spare_*]
}

if {$::env(LEVEL) eq "tile"} {
    # Two chains, the west and the east half. Each runs from the south up
    # and ends next to the scan pins at the middle of the north edge, since
    # its last register drives scan_out in every mode.
    # The registers of each gated clock take a stretch of their own, ahead
    # of the free-running ones, so that few links cross from one gate's
    # branch to another, where the unshared tree takes a hold cell.
    foreach half [split_by $flops 0 2] chain {0 1} {
        set domains [dict create]
        foreach inst $half {
            dict lappend domains [[[$inst findITerm CLK] getNet] getName] $inst
        }
        # Spare flops hang on the free-running clock until the tree is built.
        set free [dict get $domains clk]
        foreach name [lsearch -all -inline -not -exact [dict keys $domains] clk] {
            if {[spares_in [dict get $domains $name]]} { error "spare flops on the gated clock $name" }
        }
        set gated [lsort [lsearch -all -inline -not -exact [dict keys $domains] clk]]
        set cells {}
        set count [llength $gated]
        foreach name $gated index [lsearch -all $gated *] {
            lappend cells {*}[serpentine [dict get $domains $name] [expr {($count - $index) % 2}] 1]
        }
        lappend cells {*}[serpentine $free 0 [expr {$chain == 0}]]
        set tail [link_chain [port_net "scan_in\[$chain\]"] $cells]
        drive_port "scan_out\[$chain\]" $tail
        lappend lengths [llength $cells]
        lappend spare_counts [spares_in $cells]
    }
} else {
    # Sixteen chains. Chain c enters tile c/2's chain c mod 2 from
    # scan_in[c], as the RTL connects them, and the tile's scan_out then
    # runs through a share of the top's registers near that tile, from the
    # north down, to scan_out[c]. Every tile input thus keeps the RTL's
    # driver (the placer may have buffered the long wire from the pin).
    set tiles [lsort -integer -index 0 [lmap inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "cfo_tile"} continue
        list [lindex [centre $inst] 1] $inst
    }]]
    set tiles [lmap item $tiles { lindex $item 1 }]
    if {[llength $tiles] != 8} { error "expected 8 tiles, found [llength $tiles]" }
    foreach group [split_by $flops 1 8] tile $tiles {
        set index [regsub {^u_tile} [$tile getName] {}]
        foreach half [split_by $group 0 2] side {0 1} {
            set chain [expr {2 * $index + $side}]
            set tile_out [$tile findITerm "scan_out\[$side\]"]
            set cells [serpentine $half 1 [expr {$side == 0}]]
            set tail [link_chain [output_net $tile_out] $cells]
            drive_port "scan_out\[$chain\]" $tail
            lappend lengths [llength $cells]
            lappend spare_counts [spares_in $cells]
        }
    }
}
puts "scan chains: [llength $lengths], register counts $lengths"
puts "scan chains: spare flops $spare_counts"

# scan_en tree: groups of nearby sinks get a buffer each, level by level,
# until the port drives at most a few.
unset_dont_touch [get_nets scan_en]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set group_size 24
set level 0
while 1 {
    set net [port_net scan_en]
    set sinks [lmap iterm [$net getITerms] { $iterm getInst }]
    if {[llength $sinks] <= $group_size} break
    incr level
    set ordered [serpentine $sinks 1 1]
    set index 0
    for {set first 0} {$first < [llength $ordered]} {incr first $group_size} {
        set members [lrange $ordered $first [expr {$first + $group_size - 1}]]
        # A Verilog module holds nets and instances in one name space, so
        # the buffer and its net get names of their own.
        set name l${level}_[incr index]
        set buffer [odb::dbInst_create $block $buffer_master scan_en_buffer_$name]
        set branch [odb::dbNet_create $block scan_en_$name]
        set x 0
        set y 0
        foreach inst $members {
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] eq $net} { $iterm connect $branch }
            }
            lassign [centre $inst] cx cy
            incr x $cx
            incr y $cy
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $branch
        $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
        $buffer setPlacementStatus PLACED
    }
    puts "scan_en tree: level $level, $index buffers"
}
global_connect

write_verilog $build/5_stitch.v
save_stage 5_stitch
