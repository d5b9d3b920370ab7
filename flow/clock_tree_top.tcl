# Top clock: an M7 trunk with repeaters from the south pin to the middle of
# the column, legs from there to a tap above each tile, to the margins, the
# band and the band's clock gates, and the tree builder's subtrees below the
# taps and the gates

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/stage_report.tcl
load_stage 6_place

set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set_wire_rc -clock -layer M5

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {round($value * $::dbu)} }

# Blocks and column
# tiles in the order of their names, south to north
set tiles [lmap name [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "cfo_tile"} continue
    $inst getName
}]] { $block findInst $name }]
set column_x [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set die_top [[$block getDieArea] yMax]
set tile_low [lmap tile $tiles { [$tile getBBox] yMin }]
set tile_high [lmap tile $tiles { [$tile getBBox] yMax }]
set band_low [lindex $tile_high 3]
set band_high [lindex $tile_low 4]

# Each SRAM's clock pin sits behind a clock gate of its own. The gates'
# clock pins are taken off before the tree, which would else clock them on
# a branch of their own far from their registers, and are hung on the
# nearest leaf of their own clock afterwards.
set sram_gates {}
foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    set gate [[[$inst findITerm clk] getNet] getFirstOutput]
    if {$gate eq "NULL" || $gate eq "" || ![string match ICG* [[[$gate getInst] getMaster] getName]]} {
        error "[$inst getName]: the clock pin is not behind a clock gate"
    }
    set pin [[$gate getInst] findITerm CLK]
    lappend sram_gates [list $pin [$pin getNet] $inst]
    $pin disconnect
}
set sram_gate_names [lmap item $sram_gates { [[lindex $item 0] getInst] getName }]

# Sections: one for each tile with its strip registers and the channel
# below it, the south margin, the band and the north margin.
proc section_of {y} {
    for {set t 0} {$t < 8} {incr t} {
        set low [expr {[lindex $::tile_low $t] - [um 10]}]
        if {$t == 4} { set low [lindex $::tile_low 4] }
        if {$y >= $low && $y <= [lindex $::tile_high $t]} { return tile$t }
    }
    if {$y < [lindex $::tile_low 0]} { return south }
    if {$y > [lindex $::tile_high 7]} { return north }
    return band
}

# Tap places: above each tile's clock pin, which sits at the middle of its
# north edge, and at the middle of the other sections.
set tap_place [dict create]
for {set t 0} {$t < 8} {incr t} {
    dict set tap_place tile$t [list $column_x [expr {[lindex $tile_high $t] + [um 2]}]]
}
dict set tap_place south [list $column_x [um 8]]
dict set tap_place band [list [um 35] [expr {($band_low + $band_high) / 2}]]
dict set tap_place north [list [um 35] [expr {$die_top - [um 5]}]]

# The estimator's clock gates get a tap of their own at their centre and
# hang on it directly. Behind the band's tap they sat one to three levels of
# its tree deep, and the spectrum engine's gate, whose tree is the deepest,
# set the insertion of the whole macro.
set gates [lmap inst [$block getInsts] {
    if {[$inst getName] in $sram_gate_names} continue
    expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]}
}]
set gate_x 0
set gate_y 0
foreach inst $gates {
    lassign [[$inst findITerm CLK] getAvgXY] found x y
    incr gate_x $x
    incr gate_y $y
}
dict set tap_place gates [list [expr {$gate_x / [llength $gates]}] [expr {$gate_y / [llength $gates]}]]

# Buffers and nets get names of their own, since a Verilog module holds
# both in one name space.
proc add_buffer {name master x y} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}
proc add_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    return $net
}

# Root at the pin and a trunk up the column, split halfway into two
# repeaters that each carry it on to the legs of one half of the column.
# Unrepeated, the 262 um of least-width M7 reached the centre with a slew of
# 141 to 151 ps at SS and the centre buffer that drove all the legs took
# 55 ps. Each buffer on the way costs about 30 ps at SS, so the trunk gets
# no more stages than before: root, repeaters, legs and taps.
set clock_net [[$block findBTerm clk] getNet]
set centre_y [expr {([lindex $tile_high 0] + [lindex $tile_high 7]) / 2 + [um 2]}]
set sinks [$clock_net getITerms]
set root [add_buffer clock_root_buffer BUFx24_ASAP7_75t_L $column_x [um 1]]
[$root findITerm A] connect $clock_net
set trunk [add_net clock_trunk]
[$root findITerm Y] connect $trunk
set trunk_names [list clock_trunk]
set halves [dict create south {south tile0 tile1 tile2 tile3 band} north {tile4 tile5 tile6 tile7 north gates}]
set centre_nets [dict create]
dict for {half sections} $halves {
    set repeater [add_buffer clock_trunk_buffer_$half BUFx24_ASAP7_75t_L $column_x [expr {([um 1] + $centre_y) / 2}]]
    set net [add_net clock_trunk_$half]
    [$repeater findITerm A] connect $trunk
    [$repeater findITerm Y] connect $net
    lappend trunk_names clock_trunk_$half
    foreach section $sections { dict set centre_nets $section $net }
}

# A leg and a tap for each section. The band's and the gates' taps lie
# within 60 um of the centre and hang on the trunk without a leg, so that
# the deep gated trees start one buffer earlier. A leg of more than 180 um
# gets a repeater halfway. Unrepeated, the 207 um leg of tile 0 took 47 ps
# of wire at FF as at SS, where a buffer takes 15 and 28 ps, so the sections
# that the trim had padded with cells came 45 ps apart at FF and the input
# registers needed more hold cells than their derates ask for.
set tap_nets {}
set legs {}
foreach section [dict keys $tap_place] {
    lassign [dict get $tap_place $section] x y
    set feed [dict get $centre_nets $section]
    if {$section ni {band gates}} {
        set leg [add_buffer clock_leg_buffer_$section BUFx16f_ASAP7_75t_L $column_x $centre_y]
        set feed [add_net clock_leg_$section]
        [$leg findITerm A] connect [dict get $centre_nets $section]
        [$leg findITerm Y] connect $feed
        lappend legs $feed
        if {abs($y - $centre_y) + abs($x - $column_x) > [um 180]} {
            set repeater [add_buffer clock_leg_repeater_$section BUFx16f_ASAP7_75t_L $column_x [expr {($y + $centre_y) / 2}]]
            [$repeater findITerm A] connect $feed
            set feed [add_net clock_leg_far_$section]
            [$repeater findITerm Y] connect $feed
            lappend legs $feed
        }
    }
    set tap [add_buffer clock_tap_buffer_$section BUFx12f_ASAP7_75t_L $x $y]
    set tap_net [add_net clock_tap_$section]
    [$tap findITerm A] connect $feed
    [$tap findITerm Y] connect $tap_net
    dict set tap_nets $section $tap_net
}
foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { set y [[[$iterm getInst] getBBox] yMin] }
    set section [expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? "gates" : [section_of $y]}]
    $iterm disconnect
    $iterm connect [dict get $tap_nets $section]
}
foreach {section net} $tap_nets {
    puts [format "clock section %-6s %5d sinks" $section [llength [$net getITerms]]]
}

# The trunk and the legs run on M7 at the least width, 0.072 um apart from
# other wires. Sign-off's extraction reads a wider M7 wire as one of the
# least width (2.8 kohm for the 207 um leg of tile 7, against 0.7 kohm in
# the flow's at 0.16 um), and a wide trunk put the flow's clock 31 ps
# earlier than sign-off's at FF.
create_ndr -name clock_trunk -spacing {M7 0.072}
create_ndr -name clock_leg -spacing {M7 0.072}
set leg_names [lmap net $legs { $net getName }]
foreach name $trunk_names {
    assign_ndr -ndr clock_trunk -net $name
}
foreach name $leg_names {
    assign_ndr -ndr clock_leg -net $name
}
route_on_layers M7 [concat $trunk_names $leg_names]
detailed_placement

# Subtrees below the taps and behind the clock gates. They are balanced
# with the tile's own insertion delay from its timing view.
set gated [lmap inst $gates { [$inst findITerm GCLK] getNet }]
set_cts_config -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# The gated trees come first, so that the taps' trees count their delay.
clock_tree_synthesis -clk_nets [lmap net $gated { $net getName }] {*}[tree_limits 20 45] -apply_ndr none
# The gates' tap drives the gates' clock pins as wired.
clock_tree_synthesis -clk_nets [lmap net [dict values [dict remove $tap_nets gates]] { $net getName }] \
    {*}[tree_limits 20 45] -apply_ndr none

# SRAM gates on the nearest leaf of their own clock that clocks registers.
# Leaves that feed clock gates come earlier by the gated trees' delay, so
# they are passed over.
proc register_leaves {root} {
    set leaves {}
    set nets [list $root]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set master [[$iterm getInst] getMaster]
            if {[string match BUF* [$master getName]]} {
                lappend nets [[[$iterm getInst] findITerm Y] getNet]
            } elseif {[string match SDFH* [$master getName]]} {
                set registers 1
            }
        }
        if {$registers} { lappend leaves $net }
    }
    return $leaves
}
proc driver_of {net} {
    lindex [lmap iterm [$net getITerms] {
        expr {[$iterm getIoType] eq "OUTPUT" ? [$iterm getInst] : [continue]}
    }] 0
}
proc nearest_leaf {root pin} {
    lassign [$pin getAvgXY] found px py
    set best ""
    set best_distance 0
    foreach net [register_leaves $root] {
        set box [[driver_of $net] getBBox]
        set distance [expr {abs([$box xMin] - $px) + abs([$box yMin] - $py)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "no register leaf below [$root getName]" }
    return $best
}
# Each gate moves beside its SRAM's clock pin and gets a buffer of its own
# there, a twin of the leaf buffer driven from the same net, so that the
# long way to the pin does not slow the leaf's registers.
set index 0
set sram_feeds {}
foreach item $sram_gates {
    lassign $item pin old_net sram
    set root [expr {[$old_net getName] eq [$clock_net getName] ? [dict get $tap_nets band] : $old_net}]
    set sram_pin [$sram findITerm clk]
    set leaf [nearest_leaf $root $sram_pin]
    set leaf_buffer [driver_of $leaf]
    set box [$sram getBBox]
    lassign [$sram_pin getAvgXY] found px py
    set x [expr {$px <= ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - [um 3] : [$box xMax] + [um 0.5]}]
    [$pin getInst] setLocation $x $py
    set buffer [add_buffer clock_sram_buffer_[incr index] [[$leaf_buffer getMaster] getName] $x $py]
    set net [add_net clock_sram_$index]
    [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $pin connect $net
    lappend sram_feeds [list $pin $buffer $leaf [expr {$root eq $old_net ? "" : [dict get $tap_nets gates]}] $sram $root]
    puts "clock of [[$pin getInst] getName] from the net of [$leaf_buffer getName]"
}
detailed_placement
report_stage cts_tree

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again once it stands.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# reference register of the port budgets, as the constraints now stand
proc budget_reference {} {
    set path $::build/reports/cts_budgets.sdc
    write_sdc -digits 3 $path
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp {set_input_delay [^\n]*-min [^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $text -> pin]} {
        error "no reference pin in the port budgets"
    }
    return $pin
}
proc report_budgets {when} {
    set pin [budget_reference]
    puts [format "port budgets %s from %s, %s" $when $pin [join [lmap scene $::corners {
        format "%.1f ps at %s" [clock_arrival [get_pins $pin] $scene] $scene
    }] ", "]]
}

# The legs differ in length and the trees in depth, so the gates' registers
# are evened out first, by buffers ahead of the early gates, and then the
# sections', by buffers ahead of the early taps. The tiles' registers
# follow their pins by the insertion delay of the tile view, which the
# taps' trees have already matched. A register belongs to the tap and the
# gate that its clock passes through.
source $::env(FLOW_DIR)/clock_sections.tcl
clock_groups
proc section_mean {section scene} { mean_arrival [dict get $::section_pins $section] $scene }

set gate_target 0
dict for {gate pins} $gate_pins {
    set gate_target [expr {max($gate_target, [mean_arrival $pins SS])}]
}
set gate_serial 0
dict for {gate pins} $gate_pins {
    set count 0
    set mean [mean_arrival $pins SS]
    while {$gate_target - $mean > 5 && $count < 8} {
        set delay [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list $gate/CLK] \
            -buffer_name clock_delay_buffer_gate_[incr gate_serial] -net_name clock_delay_gate_$gate_serial]
        estimate_parasitics -placement
        set padded [mean_arrival $pins SS]
        if {$padded - $gate_target > $gate_target - $mean} {
            remove_buffers [list [expr {[catch {$delay getName} name] ? [get_full_name $delay] : $name}]]
            estimate_parasitics -placement
            break
        }
        incr count
        set mean $padded
    }
    puts [format "clock gate %-44s %4d registers, %d delay buffers, mean %.1f ps at SS" \
        $gate [llength $pins] $count [mean_arrival $pins SS]]
}

set target 0
dict for {section pins} $section_pins {
    set target [expr {max($target, [section_mean $section SS])}]
}
set delay_serial 0
proc add_delay {section} {
    dict incr ::delay_count $section
    set serial [incr ::delay_serial]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list clock_tap_buffer_$section/A] \
        -buffer_name clock_delay_buffer_${section}_$serial -net_name clock_delay_${section}_$serial
}
set delay_count [dict create]
dict for {section pins} $section_pins {
    dict set delay_count $section 0
    while {$target - [section_mean $section SS] > 10 && [dict get $delay_count $section] < 12} {
        add_delay $section
        estimate_parasitics -placement
    }
    puts [format "clock section %-6s %2d delay buffers, mean %.1f ps at SS, %.1f ps at FF" \
        $section [dict get $delay_count $section] [section_mean $section SS] [section_mean $section FF]]
}
detailed_placement
estimate_parasitics -placement
report_stage cts_balanced

# Trim against the mean arrival of every register, which the port budgets
# and the skew limit of the port registers count from. The gates hold half
# the registers and stay as built. Each section's tap is sized to the
# master that brings it nearest the mean, and where more than 3 ps remain a
# delay buffer is added or taken out if the tap can then do better.
# Sections with port registers are judged by those alone.
set port_registers {}
set data_inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs -no_clocks] { get_name $port }] {^scan_en$}]
foreach inst [concat [get_fanout -from [get_ports $data_inputs] -endpoints_only -only_cells] \
                  [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
    dict set port_registers [get_full_name $inst] 1
}
set all_pins [concat {*}[dict values $section_pins]]
set trim_pins [dict create]
dict for {section pins} $section_pins {
    if {$section eq "gates"} continue
    set ports [lsearch -all -inline -not [lmap pin $pins {
        expr {[dict exists $port_registers [get_full_name [$pin instance]]] ? $pin : ""}
    }] {}]
    dict set trim_pins $section [expr {[llength $ports] ? $ports : $pins}]
}
proc mean_of {pins {step 1}} {
    set times {}
    for {set index 0} {$index < [llength $pins]} {incr index $step} {
        lappend times [clock_arrival [lindex $pins $index] SS]
    }
    set times [lsearch -all -inline -not $times {}]
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}
proc sample_mean {section} {
    set pins [dict get $::trim_pins $section]
    mean_of $pins [expr {max(1, [llength $pins] / 24)}]
}
# Sizes the tap to the master nearest the mean and returns the error left.
set tap_masters {BUFx24 BUFx16f BUFx12f BUFx10 BUFx8 BUFx6f BUFx5 BUFx4 BUFx3 BUFx2}
proc size_tap {section target} {
    set tap clock_tap_buffer_$section
    set offset [expr {[mean_of [dict get $::trim_pins $section]] - $target}]
    set base [sample_mean $section]
    set best [get_property [get_cells $tap] ref_name]
    set best_error [expr {abs($offset)}]
    foreach name $::tap_masters {
        replace_cell $tap ${name}_ASAP7_75t_L
        set error [expr {abs($offset + [sample_mean $section] - $base)}]
        if {$error < $best_error - 0.5} {
            set best ${name}_ASAP7_75t_L
            set best_error $error
        }
    }
    replace_cell $tap $best
    return $best_error
}
proc drop_delay {section} {
    set net [[[$::block findInst clock_tap_buffer_$section] findITerm A] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match clock_delay_buffer_* [[$iterm getInst] getName]]} {
            remove_buffers [list [[$iterm getInst] getName]]
            dict incr ::delay_count $section -1
            return 1
        }
    }
    return 0
}
for {set pass 1} {$pass <= 3} {incr pass} {
    set target [mean_of $all_pins]
    dict for {section pins} $trim_pins {
        set tap clock_tap_buffer_$section
        set master [get_property [get_cells $tap] ref_name]
        set error [size_tap $section $target]
        if {$error > 3} {
            set late [expr {[mean_of $pins] > $target}]
            set kept [get_property [get_cells $tap] ref_name]
            if {$late} {
                set moved [drop_delay $section]
            } else {
                add_delay $section
                set moved 1
            }
            if {$moved} {
                estimate_parasitics -placement
                replace_cell $tap $master
                if {[size_tap $section $target] >= $error} {
                    if {$late} { add_delay $section } else { drop_delay $section }
                    estimate_parasitics -placement
                    replace_cell $tap $kept
                }
            }
        }
        puts [format "clock trim %d %-6s %+.1f ps from the mean of %.1f ps at SS, %d delay buffers, tap %s" \
            $pass $section [expr {[mean_of $pins] - $target}] $target [dict get $delay_count $section] \
            [get_property [get_cells $tap] ref_name]]
    }
    detailed_placement
    estimate_parasitics -placement
}
dict for {section pins} $section_pins {
    puts [format "clock section %-6s mean %.1f ps at SS, %.1f ps at FF" \
        $section [section_mean $section SS] [section_mean $section FF]]
}
report_stage cts_trimmed

# The gate adds its own delay ahead of the SRAM's clock pin. On the twin
# buffer an ICGx1, which drives the pin's 25 fF, put the pin 129 to 135 ps
# after its leaf's registers at SS, and the SRAM's 50 ps hold time then
# took hold cells on its inputs. Each gate is tried on its twin buffer, on
# every net of the leaf's way up to its root and, on the free clock, on the
# gates' tap, each at every size, and keeps the feed and size that bring the
# SRAM's pin nearest the mean arrival of its leaf's registers at SS.
# Behind another gate the way stops below that gate's own output: on it, two
# SRAM gates loaded the spectrum engine's ICGx1 with 66 um of wire, and its
# 1,464 registers came 56 ps after the mean once routed.
proc leaf_registers {net} {
    lsearch -all -inline -not [lmap pin [get_pins -of_objects [get_nets [$net getName]]] {
        expr {[get_property $pin direction] eq "input" &&
              [string match SDFH* [get_property [$pin instance] ref_name]] ? $pin : ""}
    }] {}
}
set gate_masters {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
foreach item $sram_feeds {
    lassign $item pin buffer leaf tap sram root
    set gate [[$pin getInst] getName]
    set sram_pin [get_pins [$sram getName]/clk]
    set target [mean_arrival [leaf_registers $leaf] SS]
    set feeds [dict create twin [[$buffer findITerm Y] getNet]]
    set net [[$buffer findITerm A] getNet]
    set level 1
    while {1} {
        if {[$net getName] eq [$root getName] && $tap eq ""} break
        dict set feeds up$level $net
        if {[$net getName] eq [$root getName]} break
        set net [[[driver_of $net] findITerm A] getNet]
        incr level
    }
    if {$tap ne ""} { dict set feeds tap $tap }
    set best ""
    set text {}
    dict for {feed net} $feeds {
        $pin disconnect
        $pin connect $net
        estimate_parasitics -placement
        foreach master $gate_masters {
            replace_cell $gate ${master}_ASAP7_75t_L
            set arrival [clock_arrival $sram_pin SS]
            if {$master eq "ICGx1"} { lappend text [format "%s %.1f" $feed $arrival] }
            if {$best eq "" || abs($arrival - $target) < $best_error - 0.5} {
                set best [list $feed $master]
                set best_error [expr {abs($arrival - $target)}]
                set best_arrival $arrival
            }
        }
    }
    lassign $best feed master
    $pin disconnect
    $pin connect [dict get $feeds $feed]
    replace_cell $gate ${master}_ASAP7_75t_L
    if {$feed ne "twin"} {
        set twin_net [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $twin_net
    }
    estimate_parasitics -placement
    puts [format "clock sram %-40s ICGx1 %s ps at SS" $gate [join $text ", "]]
    puts [format "clock sram %-40s kept %s %s, %.1f ps against %.1f ps of its leaf's registers" $gate $feed $master \
        $best_arrival $target]
}
detailed_placement
estimate_parasitics -placement
report_stage cts_srams

source $::env(FLOW_DIR)/scan_reorder.tcl

# The trunk and legs stay as built through the repairs.
set fixed_nets [concat $trunk_names $leg_names]
set_dont_touch $fixed_nets

# clock mean of each section against that of every register
proc report_sections {when} {
    set port_pins [lsearch -all -inline -not [lmap pin $::all_pins {
        expr {[dict exists $::port_registers [get_full_name [$pin instance]]] ? $pin : ""}
    }] {}]
    foreach scene $::corners {
        set mean [mean_arrival $::all_pins $scene]
        set text [format "clock mean %s at %s: %.1f ps, port registers %+.1f ps" $when $scene $mean \
            [expr {[mean_arrival $port_pins $scene] - $mean}]]
        dict for {section pins} $::section_pins {
            append text [format ", %s %+.1f" $section [expr {[mean_arrival $pins $scene] - $mean}]]
        }
        puts $text
    }
}

# The repairs read the tree on estimates that foretell the extraction of
# its routed wires, which the extraction rules set by the hook give them.
# On the plain estimates the trunk and the far tiles' subtrees came out
# slow, and at FF the registers of tile 0 stood 16.3 ps after the mean
# arrival against 4.3 ps on these estimates and 4.1 ps routed. The repair
# then gave the input registers of the far tiles a third hold cell that
# the routed layout does not need. Nothing is routed yet, so the
# extraction itself finds every net open and warns once for each.
estimate_parasitics -placement
report_budgets "on the bare tree"
report_sections "on placement estimates"
extract_routed $platform/rcx_patterns.rules
estimate_parasitics -placement

# The constraints pick the register nearest the mean arrival when they are
# read, and the one picked on the bare tree above kept its name through the
# balancing, the trim and the SRAM gates. They are read again here, so that
# the repairs count from the mean of the finished tree.
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_budgets "on the finished tree"
report_sections "on estimates of the extraction"
repair_timing -setup -skip_pin_swap
if {$::env(HOLD_MARGIN_CTS) ne ""} {
    repair_hold $::env(HOLD_MARGIN_CTS)
}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage cts

# The router must be free to move the trunk's wires.
unset_dont_touch $fixed_nets

save_stage 7_cts
