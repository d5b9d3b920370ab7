# Clock sections of the top evened out on the routed and extracted design
# at SS, by whole delay buffers ahead of the taps and the clock gates

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/stage_report.tcl
set ::clock_tree_built 1
load_stage 9_route
read_spef $build/9_route.spef
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_stage trim_before

set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set block [ord::get_db_block]
source $::env(FLOW_DIR)/clock_sections.tcl
source $::env(FLOW_DIR)/touched_nets.tcl
clock_groups

# The tree is evened out on placement estimates, which read the legs and
# the gated trees differently from the routed wires: routed, the gates'
# registers came 15 to 30 ps after the tiles' at SS and 3 ps at FF.
# Each group is judged once on the extracted wires, against the mean of
# all registers, and the whole delay buffers that bring it nearest are
# added or taken out. Groups are the tap sections but the gates', and each
# clock gate.
proc delay_chain {pin} {
    set chain {}
    lassign [split $pin /] name term
    set iterm [[$::block findInst $name] findITerm $term]
    while {1} {
        set driver ""
        foreach candidate [[$iterm getNet] getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq "" || ![string match clock_delay_buffer_* [$driver getName]]} { return $chain }
        lappend chain [$driver getName]
        set iterm [$driver findITerm A]
    }
}
set all_pins [concat {*}[dict values $section_pins]]
set mean_all [mean_arrival $all_pins SS]
set delays {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clock_delay_buffer_* $name]} continue
    set in [clock_arrival [get_pins $name/A] SS]
    set out [clock_arrival [get_pins $name/Y] SS]
    if {$in ne "" && $out ne ""} { lappend delays [expr {$out - $in}] }
}
set step [expr {[llength $delays] ? [tcl::mathop::+ {*}$delays] / [llength $delays] : 25.0}]
puts [format "clock trim: mean of %d registers %.1f ps at SS, a delay buffer %.1f ps" \
    [llength $all_pins] $mean_all $step]

set groups [dict create]
dict for {section pins} $section_pins {
    if {$section ne "gates"} { dict set groups clock_tap_buffer_$section/A $pins }
}
dict for {gate pins} $gate_pins {
    dict set groups $gate/CLK $pins
}

remove_fillers
set before [net_pins]
global_route -start_incremental
# A move may cost the setup slack of the group's own paths: taking a buffer
# out shortens the capture clock of the paths into the group, adding one
# lengthens the launch clock of those out of it. Moves stop where those
# paths would keep less than the setup margin at SS. Hold is left to the
# ECO, which repairs it at FF.
set setup_margin 35
proc group_slack {pins direction} {
    set cells [lmap pin $pins { $pin instance }]
    set paths [find_timing_paths -path_delay max $direction $cells -group_path_count 1]
    if {![llength $paths]} { return 1e9 }
    get_property [lindex $paths 0] slack
}

# First the delay buffers ahead of each late group's own pin are sized, the
# nearest first, or else its tap: a new size keeps the nets and their
# extracted wires, so each master is timed exactly. Each cell gets the
# master that brings the group nearest the mean without taking its paths
# below the margin. Early groups are left as they are, since slowing them
# adds insertion.
proc sample {pins} {
    set step [expr {max(1, [llength $pins] / 48)}]
    set picked {}
    for {set index 0} {$index < [llength $pins]} {incr index $step} { lappend picked [lindex $pins $index] }
    return $picked
}
set masters {BUFx2 BUFx3 BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f BUFx24}
dict for {pin pins} $groups {
    set chain [delay_chain $pin]
    set cells [expr {[llength $chain] ? $chain : [list [lindex [split $pin /] 0]]}]
    set picks [sample $pins]
    set floor [expr {min($setup_margin, [group_slack $pins -to], [group_slack $pins -from])}]
    foreach cell $cells {
        if {![string match clock_* $cell]} continue
        set kept [get_property [get_cells $cell] ref_name]
        set best $kept
        set start [mean_arrival $picks SS]
        set best_error [expr {abs($start - $mean_all)}]
        if {$start <= $mean_all} break
        foreach master $masters {
            replace_cell $cell ${master}_ASAP7_75t_L
            set mean [mean_arrival $picks SS]
            set error [expr {abs($mean - $mean_all)}]
            set slack [expr {min([group_slack $pins -to], [group_slack $pins -from])}]
            if {$error < $best_error - 0.5 && $mean < $start && $slack >= $floor} {
                set best ${master}_ASAP7_75t_L
                set best_error $error
            }
        }
        replace_cell $cell $best
        puts [format "clock trim %-48s %s from %s to %s, %.1f ps from the mean" $pin $cell $kept $best $best_error]
    }
}

# Then whole delay buffers are taken out where a late group stays more
# than 0.6 of one past the mean.
dict for {pin pins} $groups {
    set offset [expr {[mean_arrival $pins SS] - $mean_all}]
    set count [expr {int(floor(abs($offset) / $step + 0.4))}]
    set chain [delay_chain $pin]
    if {$offset <= 0} continue
    set slack [group_slack $pins -to]
    set count [expr {min($count, [llength $chain], max(0, int(floor(($slack - $setup_margin) / $step))))}]
    for {set index 0} {$index < $count} {incr index} {
        remove_buffers [list [lindex $chain end-$index]]
    }
    puts [format "clock trim %-48s %+6.1f ps, setup %.1f ps, %d delay buffers, %d taken out" $pin $offset $slack \
        [llength $chain] $count]
}
detailed_placement
check_placement -verbose
puts "clock trim: [drop_touched_wires $before] nets touched"
global_route -end_incremental

detailed_route -output_drc $build/reports/trim_drc.rpt -bottom_routing_layer $::env(BOTTOM_LAYER) \
    -top_routing_layer $::env(TOP_LAYER) -verbose 1
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

save_stage 9_trim 1
