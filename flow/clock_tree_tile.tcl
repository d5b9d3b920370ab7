# Tile clock tree, then setup and hold repair at both corners

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/stage_report.tcl
load_stage 6_place

set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)

# The platform prices clock wires at 51 ohm/um, while the tree is routed on
# M4 and M5 at about 19, so it would be built for a far slower wire.
set_wire_rc -clock -layer M5

# Three levels of BUFx6f to BUFx24 cells from the pin at the middle of the
# north edge: root, branch buffers and leaves of up to 64 registers. With
# leaves aimed at 50 ps of slew at SS the builder makes three levels where it
# made four at 45 ps, and the slew at TT stays near 37 ps against sign-off's
# 60 ps. The clock gates are driven from the branch buffers. The cluster size
# is given, since the builder's own filled the leaves to about 28 registers
# once the lanes had fewer registers, with 64 leaves where 1.1 had 38.
set_cts_config -root_buf BUFx24_ASAP7_75t_L \
    -buf_list {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
clock_tree_synthesis {*}[tree_limits 20 50] -apply_ndr root_only -sink_clustering_size 64

# The builder plans its levels with the BUFx24 root, which ends up driving
# six branch buffers only. A BUFx16f drives that load about 2 ps sooner.
foreach iterm [[[[ord::get_db_block] findBTerm clk] getNet] getITerms] {
    if {[$iterm isInputSignal]} { replace_cell [[$iterm getInst] getName] BUFx16f_ASAP7_75t_L }
}
report_stage cts_tree

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again once it stands.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Setup margin on placement parasitics (doc/flow.rst, Setup margins)
estimate_parasitics -placement
if {$::env(SLACK_FOR_POWER)} { spend_slack_on_power }
repair_timing -setup -skip_pin_swap -setup_margin $::env(SETUP_MARGIN_CTS)
repair_timing -recover_power $::env(RECOVER_POWER) -setup_margin $::env(SETUP_MARGIN_CTS)
repair_hold $::env(HOLD_MARGIN_CTS)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage cts

save_stage 7_cts
