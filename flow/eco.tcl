# ECO on the routed database: repair on its sign-off parasitics, the touched
# nets routed again, fill

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/stage_report.tcl
set ::clock_tree_built 1
load_stage 9_route
read_spef $build/9_route.spef
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_stage eco_before

set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set block [ord::get_db_block]

# pins and places of every net, to find those that the repair touches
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

remove_fillers
set before [net_pins]
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap
repair_hold $::env(HOLD_MARGIN_ECO)
detailed_placement
check_placement -verbose

# Wires of every net whose pins changed or moved are taken out, so that the
# router builds them anew from the incremental guides.
set touched 0
dict for {name pins} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr touched
}
puts "eco: $touched nets touched"
global_route -end_incremental

detailed_route -output_drc $build/reports/eco_drc.rpt -bottom_routing_layer $::env(BOTTOM_LAYER) \
    -top_routing_layer $::env(TOP_LAYER) -verbose 1
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

extract_routed $platform/rcx_patterns.rules
report_stage eco_after

save_stage 9_eco
