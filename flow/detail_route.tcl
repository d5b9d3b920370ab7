# Detailed route, fill of every row and the router's own check

source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
load_stage 8_groute

set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
read_guides $build/8_groute.guide

detailed_route -output_drc $build/reports/route_drc.rpt -bottom_routing_layer $::env(BOTTOM_LAYER) \
    -top_routing_layer $::env(TOP_LAYER) -verbose 1

# Plain fillers only, since decap cells put in after routing can break the
# spacing to wires. The taps stay where they are.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

save_stage 9_route 1
