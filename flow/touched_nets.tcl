# Nets that an edit of the routed database touched

# pins and places of every net
proc net_pins {} {
    set found [dict create]
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        set pins [lmap iterm [$net getITerms] {
            set inst [$iterm getInst]
            list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation] [$inst getOrient]
        }]
        dict set found [$net getName] [lsort $pins]
    }
    return $found
}

# wires of the nets whose pins changed or moved since BEFORE taken out
proc drop_touched_wires {before} {
    set touched 0
    dict for {name pins} [net_pins] {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set net [$::block findNet $name]
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr touched
    }
    return $touched
}
