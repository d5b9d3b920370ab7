# Power of one stage's database at TT on the sign-off workload's activity,
# on the parasitics that the stage times with

source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
set stage $::env(STAGE)
load_stage $stage

set parasitics $::env(PARASITICS)
if {$parasitics eq "placement"} {
    estimate_parasitics -placement
} elseif {$parasitics eq "global_route"} {
    set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
    read_guides $build/8_groute.guide
    estimate_parasitics -global_routing
} else {
    read_spef $build/$stage.spef
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Only the entries are read. The file's own loop at its end is left out, and
# the densities per second are set per time unit of the libraries.
set handle [open $::env(ACTIVITY)]
while {[gets $handle line] >= 0} {
    if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> quoted density duty]} {
        set activity([subst -nocommands -novariables $quoted]) [list $density $duty]
    }
}
close $handle

set time_unit [sta::time_ui_sta 1.0]
set clock_ports [get_full_name [get_property [get_clocks clk] sources]]
set annotated 0
foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists activity($name)]} {
        lassign $activity($name) density duty
        set_power_activity -pins $pin -density [expr {$density * $time_unit}] -duty $duty
        incr annotated
    }
}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ni $clock_ports && [info exists activity($name)]} {
        lassign $activity($name) density duty
        set_power_activity -input_ports $port -density [expr {$density * $time_unit}] -duty $duty
        incr annotated
    }
}
puts "annotated $annotated pins and ports of [array size activity] entries"

report_power -digits 5 > $::env(OUT)
puts [exec cat $::env(OUT)]
