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

set_routing_layers -signal $::env(BOTTOM_LAYER)-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
global_route -verbose
detailed_route -output_drc $build/reports/eco_route_drc.rpt -bottom_routing_layer $::env(BOTTOM_LAYER) \
    -top_routing_layer $::env(TOP_LAYER) -verbose 1

write_def $::env(ROUTED_DEF)
