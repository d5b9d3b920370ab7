# Detailed placement with setup repair on placement parasitics

source $::env(FLOW_DIR)/setup.tcl
load_stage 5_stitch

set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)

# The tile's outputs leave through strong buffers. A port register alone
# drove the top's long scan return wire with a 210 ps slew.
if {$::env(LEVEL) eq "tile"} {
    buffer_ports -outputs -buffer_cell BUFx4_ASAP7_75t_L
}

detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
improve_placement
check_placement -verbose

save_stage 6_place 1
