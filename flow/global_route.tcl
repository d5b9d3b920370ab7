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
if {[info exists ::env(SLACK_FOR_POWER)] && $::env(SLACK_FOR_POWER)} { spend_slack_on_power }
set setup_margin [expr {[info exists ::env(SETUP_MARGIN_GROUTE)] ? $::env(SETUP_MARGIN_GROUTE) : 0}]
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin

# Power recovery gives back the sizes on paths that meet the margin. Hold
# repair follows it, since smaller cells change the short paths too.
if {[info exists ::env(RECOVER_POWER)] && $::env(RECOVER_POWER) ne ""} {
    repair_timing -recover_power $::env(RECOVER_POWER) -setup_margin $setup_margin
}
if {$::env(HOLD_MARGIN_GROUTE) ne ""} {
    repair_hold $::env(HOLD_MARGIN_GROUTE)
}

# An input that still meets a register with no buffer or hold cell between
# gets a buffer of its own, since sign-off counts the register as logic at
# the port. In the tile, with its setup slack given back for power, one
# input met hold without padding and was left bare.
foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$::env(LEVEL) ne "tile" || [$bterm getIoType] ne "INPUT" || $name in {clk scan_en}} continue
    set net [$bterm getNet]
    set bare 0
    foreach iterm [$net getITerms] {
        if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
    }
    if {$bare} {
        set label [regsub -all {\W} $name _]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] \
            -buffer_name input_$label -net_name ${label}_buffered
        puts "input $name buffered"
    }
}
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/reports/congestion_repaired.rpt

estimate_parasitics -global_routing
report_stage groute

save_stage 8_groute
write_guides $build/8_groute.guide
