# Scan chains reordered by clock leaf once the tree stands. Within a chain
# the registers of one leaf buffer follow each other, in the order that the
# stitching gave them, so that most links sit under one leaf. There the
# launch and capture clocks share their whole path, the derates cancel and
# a link needs no hold cell.

proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc is_scan_register {inst} { string match SDFH* [[$inst getMaster] getName] }

proc is_buffer {inst} { string match BUF* [[$inst getMaster] getName] }

# next register of a chain behind a net, through the buffers that the
# placer put on the link, some of which feed logic too
proc next_register {net {depth 0}} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_scan_register [$iterm getInst]] && [[$iterm getMTerm] getName] eq "SI"} {
            return [$iterm getInst]
        }
    }
    if {$depth >= 4} { return "" }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![is_buffer [$iterm getInst]]} continue
        set found [next_register [[[$iterm getInst] findITerm Y] getNet] [expr {$depth + 1}]]
        if {$found ne ""} { return $found }
    }
    return ""
}

proc clock_leaf_of {inst} { [[$inst findITerm CLK] getNet] getName }

set scan_block [ord::get_db_block]
set links_before 0
set links_after 0
set dropped 0
foreach tile [lsort [lmap inst [$scan_block getInsts] {
    expr {[[$inst getMaster] getName] eq "cfo_tile" ? [$inst getName] : [continue]}
}]] {
    foreach side {0 1} {
        set head [[[$scan_block findInst $tile] findITerm "scan_out\[$side\]"] getNet]

        # chain as stitched
        set chain {}
        set register [next_register $head]
        while {$register ne ""} {
            lappend chain $register
            set register [next_register [[$register findITerm QN] getNet]]
        }
        if {![llength $chain]} { error "no chain behind $tile/scan_out\[$side\]" }

        # Leaves in the order that the chain first reaches them. The last
        # register stays last, since the way from it to scan_out can share
        # buffers with its logic.
        set groups [dict create]
        foreach register [lrange $chain 0 end-1] {
            dict lappend groups [clock_leaf_of $register] $register
        }
        set order [concat {*}[dict values $groups] [lindex $chain end]]
        for {set i 1} {$i < [llength $chain]} {incr i} {
            if {[clock_leaf_of [lindex $chain $i]] ne [clock_leaf_of [lindex $chain $i-1]]} { incr links_before }
            if {[clock_leaf_of [lindex $order $i]] ne [clock_leaf_of [lindex $order $i-1]]} { incr links_after }
        }

        # links cut, link buffers taken out
        foreach register $chain {
            set iterm [$register findITerm SI]
            set net [$iterm getNet]
            $iterm disconnect
            while {1} {
                set driver [scan_driver $net]
                if {$driver eq "" || ![is_buffer [$driver getInst]]} break
                if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} break
                set buffer [$driver getInst]
                set input [[$buffer findITerm A] getNet]
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $net
                incr dropped
                set net $input
            }
        }

        # links in the new order
        set net $head
        foreach register $order {
            [$register findITerm SI] connect $net
            set net [[$register findITerm QN] getNet]
        }
    }
}
puts "scan links across clock leaves: $links_before before, $links_after after; $dropped link buffers taken out"
