# Flat timing of alpheratz_cfo at one corner, every tile from its own netlist and parasitics

set corner $::env(CORNER)

# libraries of the corner, SRAMs typical only
set libs $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT SLVT RVT} {
    foreach group [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                       OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                       SEQ_${vt}_${corner}_nldm_220123.lib] {
        read_liberty $libs/asap7sc7p5t_$group
    }
}
foreach macro {fakeram_256x64 fakeram7_128x64 fakeram7_256x32} {
    read_liberty $libs/$macro.lib
}

# A placed level has neither netlist nor parasitics of its own: both are
# written from its DEF, with the wires estimated from the placement.
if {[info exists ::env(PLACED_DEF)]} {
    read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
    foreach name {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a asap7sc7p5t_28_R_1x_220121a
                  fakeram_256x64 fakeram7_128x64 fakeram7_256x32} {
        read_lef $::env(PLATFORM_DIR)/lef/$name.lef
    }
    foreach lef $::env(BLOCK_LEFS) {
        read_lef $lef
    }
    foreach lib $::env(BLOCK_LIBS) {
        read_liberty $lib
    }
    read_def $::env(PLACED_DEF)
    read_sdc $::env(SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement -spef_file $::env(PLACED_SPEF)
    write_verilog $::env(PLACED_NETLIST)
    exit
}

set out $::env(OUT)/[string tolower $corner]
set propagated [expr {$::env(CLOCKS) eq "propagated"}]
file mkdir $out

set passed 0
set failed 0
proc judge {ok text} {
    if {$ok} {
        incr ::passed
        puts "PASS  $text"
    } else {
        incr ::failed
        puts "FAIL  $text"
    }
}

proc finish {} {
    puts "flat timing $::corner: $::passed passed, $::failed failed"
    exit [expr {$::failed > 0 || $::passed == 0}]
}

proc ps {value} { format %.1f $value }

# inputs
foreach name {TOP_NETLIST TILE_NETLIST TOP_SPEF TILE_SPEF SDC} {
    if {![file readable $::env($name)]} {
        judge 0 "$name $::env($name) is missing"
    }
}
if {$failed} finish

# both levels
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design alpheratz_cfo

set tiles [lsort [lmap cell [get_cells -filter "ref_name == cfo_tile" *] { get_full_name $cell }]]
judge [expr {[llength $tiles] == 8}] "tile instances: [llength $tiles] ([join $tiles {, }])"
if {![llength $tiles]} finish

# Each SPEF is read exactly once, since a second read adds to the
# parasitics of the tiles' nets instead of replacing them. The parasitics go
# in ahead of the SDC, which times the design to choose the reference
# register of its port budgets once the tree is built.
read_spef $::env(TOP_SPEF)
foreach tile $tiles {
    read_spef -path $tile $::env(TILE_SPEF)
}
if {$propagated} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {$propagated} {
    set_propagated_clock [all_clocks]
}

# constraints added by a negative test
if {[info exists ::env(EXTRA)] && $::env(EXTRA) ne ""} {
    source $::env(EXTRA)
}

# parasitics on every timed net
set data_ports [lmap port [all_inputs -no_clocks] { get_full_name $port }]
set clock_ports [lmap port [all_inputs] {
    if {[get_full_name $port] in $data_ports} continue
    get_full_name $port
}]
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing {}
foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
        lappend missing "$name (not found)"
        continue
    }
    if {[get_ports -quiet $name] ne ""} {
        set clock [expr {$name in $clock_ports}]
    } else {
        set loads 0
        set edges [[lindex [$pin vertices] 0] out_edge_iterator]
        while {[$edges has_next]} {
            if {[[$edges next] role] eq "wire"} { incr loads }
        }
        $edges finish
        if {!$loads} continue
        set clock [sta::is_clock $pin]
    }
    set slack [get_property $pin slack_max]
    set timed [expr {[string is double -strict $slack] && abs($slack) < 1e20}]
    if {$clock ? $propagated : $timed} {
        lappend missing $name
    }
}
set outfile [open $out/unannotated.txt w]
puts $outfile [join $missing \n]
close $outfile
judge [expr {![llength $missing]}] \
    "drivers of timed or clock nets without full parasitics: [llength $missing] (unannotated.txt)"

# slack
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
report_checks -path_delay max -group_path_count 20 -digits 1 -format full_clock_expanded > $out/setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 -format full_clock_expanded > $out/hold.rpt
judge [expr {$setup >= 0}] "setup WNS [ps $setup] ps (setup.rpt)"
judge [expr {$hold >= 0}] "hold WNS [ps $hold] ps (hold.rpt)"

# Clock arrival of every register: late for insertion, and midway between
# early and late for skew, which leaves the derates out. Clock gates and
# SRAMs are not registers here.
set arrival_late [dict create]
set arrival [dict create]
set clock_pin [dict create]
foreach pin [all_registers -clock_pins -edge_triggered] {
    set cell [$pin instance]
    if {[get_property $cell is_memory] || [get_property $cell is_clock_gate]} continue
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
        judge 0 "no clock arrival at [get_full_name $pin]"
        continue
    }
    set name [get_full_name $cell]
    dict set arrival_late $name $late
    dict set arrival $name [expr {($early + $late) / 2}]
    dict set clock_pin $name [get_full_name $pin]
}

proc level_of {register} {
    foreach tile $::tiles {
        if {[string first $tile/ $register] == 0} { return $tile }
    }
    return top
}

set outfile [open $out/registers.txt w]
puts $outfile "# register, level, clock arrival late and mid (ps)"
dict for {name late} $arrival_late {
    puts $outfile "$name [level_of $name] [ps $late] [ps [dict get $arrival $name]]"
}
close $outfile

# {spread earliest latest} of the registers' clock arrivals
proc spread {names} {
    set ranked [lsort -real -index 1 [lmap name $names { list $name [dict get $::arrival $name] }]]
    lassign [lindex $ranked 0] first early
    lassign [lindex $ranked end] last late
    list [expr {$late - $early}] "$first [ps $early]" "$last [ps $late]"
}

# Registers at the two ends of every timed path through the given pins:
# {launch capture hold_slack}, the slack in ps.
proc register_pairs {args} {
    set pairs {}
    set ends [find_timing_paths {*}$args -path_delay min -group_path_count 1000000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach end $ends {
        set capture [get_full_name [[$end pin] instance]]
        set launch ""
        foreach pin [[$end path] pins] {
            set cell [get_full_name [$pin instance]]
            if {$cell ne $capture && [dict exists $::clock_pin $cell]
                && [dict get $::clock_pin $cell] eq [get_full_name $pin]} {
                set launch $cell
                break
            }
        }
        lappend pairs [list $launch $capture [sta::time_sta_ui [$end slack]]]
    }
    return $pairs
}

set registers [dict keys $arrival]
if {!$propagated} {
    judge 0 "clock insertion, skew and register alignment not measured: clocks are ideal"
} else {
    # insertion at SS, in all and by level
    if {$corner eq "SS"} {
        set worst [lindex [lsort -real -stride 2 -index 1 $arrival_late] end-1]
        set insertion [dict get $arrival_late $worst]
        judge [expr {$insertion <= 595}] "clock insertion [ps $insertion] ps at most 595 ($worst)"

        foreach tile $tiles {
            set entry {}
            foreach pin [get_pins -of_objects [get_nets $tile/clk]] {
                if {[get_property $pin direction] eq "input"} {
                    lappend entry [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
                }
            }
            if {![llength $entry]} {
                judge 0 "$tile: its clock pin drives nothing"
                continue
            }
            set top_path [tcl::mathfunc::max {*}$entry]
            set inside [lmap name $registers {
                if {[string first $tile/ $name] != 0} continue
                dict get $arrival $name
            }]
            set tree [expr {[tcl::mathfunc::max {*}$inside] - $top_path}]
            judge [expr {$top_path <= 350}] "$tile: top's path to the clock pin [ps $top_path] ps at most 350"
            judge [expr {$tree <= 200}] "$tile: own tree [ps $tree] ps at most 200"
        }
    }

    # skew over every register
    lassign [spread $registers] skew first last
    judge [expr {$skew <= 100}] "clock skew over [llength $registers] registers [ps $skew] ps at most 100\
        ($first to $last)"

    # the top's registers on port paths
    set ported {}
    foreach pair [concat [register_pairs -from [all_inputs -no_clocks]] [register_pairs -to [all_outputs]]] {
        foreach name [lrange $pair 0 1] {
            if {$name ne "" && [level_of $name] eq "top"} {
                dict set ported $name 1
            }
        }
    }
    set ported [dict keys $ported]
    if {![llength $ported]} {
        judge 0 "no registers on port paths found"
    } else {
        set times [lmap name $ported { dict get $arrival $name }]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set worst 0
        foreach time $times {
            set worst [expr {max($worst, abs($time - $mean))}]
        }
        set all [lmap name $registers { dict get $arrival $name }]
        set mean_all [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
        judge [expr {$worst <= 30}] "[llength $ported] port registers within [ps $worst] ps of their mean\
            [ps $mean] ps, at most 30 (mean of all registers [ps $mean_all] ps)"
    }
}

# Each tile's boundary: its registers behind the data and control pins and
# the registers facing them. Scan ports are left out. Every pair's hold is
# judged. The 20 ps alignment binds the tile's own boundary registers and the
# strip registers beside it, which face them with no logic between; the band
# registers reach the control and estimator pins over long repeated wires
# and are only reported.
set outfile [open $out/boundary.txt w]
puts $outfile "# tile, launch, capture, clock arrivals (mid, ps), hold slack (ps)"
foreach tile $tiles {
    set inputs {}
    set outputs {}
    foreach pin [get_pins $tile/*] {
        set name [string range [get_full_name $pin] [string length $tile/] end]
        if {$name eq "clk" || [string match scan_* $name]} continue
        if {[get_property $pin direction] eq "input"} {
            lappend inputs $pin
        } else {
            lappend outputs $pin
        }
    }
    set pairs [concat [register_pairs -through $inputs] [register_pairs -through $outputs]]
    set members {}
    set unmatched 0
    set worst_hold 1e30
    foreach pair $pairs {
        lassign $pair launch capture slack
        if {![dict exists $arrival $launch] || ![dict exists $arrival $capture]} {
            incr unmatched
            continue
        }
        dict set members $launch 1
        dict set members $capture 1
        set worst_hold [expr {min($worst_hold, $slack)}]
        puts $outfile "$tile $launch $capture [ps [dict get $arrival $launch]] [ps [dict get $arrival $capture]] [ps $slack]"
    }
    if {!$unmatched && [llength $pairs]} {
        judge [expr {$worst_hold >= 0}] "$tile: [llength $pairs] boundary pairs, worst hold slack [ps $worst_hold] ps"
    } else {
        judge 0 "$tile: [llength $pairs] boundary paths, $unmatched without a register at each end"
    }
    set aligned {}
    set band {}
    foreach name [dict keys $members] {
        if {[string match $tile/* $name] || [string match in_data_q* $name] || [string match out_data_q* $name]} {
            lappend aligned $name
        } else {
            lappend band $name
        }
    }
    if {$propagated && [llength $aligned]} {
        lassign [spread $aligned] width first last
        judge [expr {$width <= 20}] "$tile: [llength $aligned] boundary and strip registers within [ps $width] ps,\
            at most 20 ($first to $last)"
    }
    if {$propagated && [llength $band]} {
        lassign [spread $band] width first last
        puts "note  $tile: [llength $band] band registers facing it spread over [ps $width] ps ($first to $last)"
    }
}
close $outfile

finish
