# Tile clock tree, then setup and hold repair at both corners

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/stage_report.tcl
load_stage 6_place

set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)

# The platform prices clock wires at 51 ohm/um, while the tree is routed on
# M4 and M5 at about 19, so it would be built for a far slower wire.
set_wire_rc -clock -layer M5

# A balanced tree of strong buffers from the pin at the middle of the north
# edge. The clock gates' branches are balanced against the free ones.
set_cts_config -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis {*}[tree_limits 20 45] -apply_ndr root_only
report_stage cts_tree

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again once it stands.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_CTS)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage cts

save_stage 7_cts
