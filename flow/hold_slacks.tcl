# Hold slack of every endpoint of the routed level at one corner, on the
# parasitics that a stage of the flow times with

source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
load_stage final

set parasitics $::env(PARASITICS)
if {$parasitics eq "placement"} {
    estimate_parasitics -placement
} elseif {$parasitics eq "foretold"} {
    extract_routed $platform/rcx_patterns.rules
    estimate_parasitics -placement
} elseif {$parasitics eq "global_route"} {
    set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
    global_route
    estimate_parasitics -global_routing
} elseif {$parasitics eq "router"} {
    extract_routed $platform/rcx_patterns.rules
} else {
    read_spef $build/final.spef
}

# budgets from the mean arrival on these parasitics
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_checks -path_delay min -format end -group_path_count 1000000 -endpoint_path_count 1 -digits 2 \
    > $::env(OUT)
