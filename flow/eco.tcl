# ECO on the routed database: repair on its sign-off parasitics, the touched
# nets routed again, fill

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/stage_report.tcl
set ::clock_tree_built 1
set routed [expr {[info exists ::env(ECO_FROM)] && $::env(ECO_FROM) ne "" ? $::env(ECO_FROM) : "9_route"}]
load_stage $routed
read_spef $build/$routed.spef
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_stage eco_before

set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set block [ord::get_db_block]

source $::env(FLOW_DIR)/touched_nets.tcl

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
puts "eco: [drop_touched_wires $before] nets touched"
global_route -end_incremental

detailed_route -output_drc $build/reports/eco_drc.rpt -bottom_routing_layer $::env(BOTTOM_LAYER) \
    -top_routing_layer $::env(TOP_LAYER) -verbose 1
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

extract_routed $platform/rcx_patterns.rules
report_stage eco_after

save_stage 9_eco
