# Global placement, timing driven, with the first repair of slew and load

source $::env(FLOW_DIR)/setup.tcl
load_stage 3_swap

set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)

# scan_en gets its own tree once the chains are stitched, so the placer's
# repair leaves it alone.
set_dont_touch [get_nets scan_en]

global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed 1
estimate_parasitics -placement
repair_design

save_stage 4_gplace
