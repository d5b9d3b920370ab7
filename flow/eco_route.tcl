# Metal-only ECO, second step: the patch nets routed in a scratch session in
# which every other net is a special net, held as it is

source $::env(FLOW_DIR)/setup.tcl
read_def $::env(SCRATCH_DEF)

set block [ord::get_db_block]
set open 0
foreach net [$block getNets] {
    if {![$net isSpecial]} { incr open }
}
puts "scratch: $open nets to route"

# Patch nets stay below ECO_TOP_LAYER, so the masks above it remain the base's.
set top_layer [expr {[info exists ::env(ECO_TOP_LAYER)] ? $::env(ECO_TOP_LAYER) : $::env(TOP_LAYER)}]
set_routing_layers -signal $::env(BOTTOM_LAYER)-$top_layer -clock M4-$top_layer
global_route -verbose
detailed_route -output_drc $build/reports/eco_route_drc.rpt -bottom_routing_layer $::env(BOTTOM_LAYER) \
    -top_routing_layer $top_layer -verbose 1

write_def $::env(ROUTED_DEF)
