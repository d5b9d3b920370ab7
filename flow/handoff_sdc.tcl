# Constraints of one mode as the routed macro reads them, written out with
# the port budgets fixed against its own clock tree

source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
load_stage final
extract_routed $platform/rcx_patterns.rules
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc -digits 3 $::env(OUT_SDC)
