# Global route, with setup and hold repair on its parasitics at both corners

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/stage_report.tcl
set ::clock_tree_built 1
load_stage 7_cts

set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)

global_route -congestion_report_file $build/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage groute_first

# repair on the routes, then the touched nets routed again
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap
if {$::env(HOLD_MARGIN_GROUTE) ne ""} {
    repair_hold $::env(HOLD_MARGIN_GROUTE)
}
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/reports/congestion_repaired.rpt

estimate_parasitics -global_routing
report_stage groute

save_stage 8_groute
write_guides $build/8_groute.guide
