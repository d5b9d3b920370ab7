# Synthesis of one level: gatesyn tools/synth.tcl KEY=VALUE.. -- SOURCES..
# Keys: top, sdc, out (folder), and optionally blackbox and macro_lib, which
# may be repeated.

set options {}
set sources {}
set in_sources 0
foreach word $argv {
    if {$in_sources} {
        lappend sources $word
    } elseif {$word eq "--"} {
        set in_sources 1
    } else {
        regexp {^([a-z_]+)=(.*)$} $word -> key value
        dict lappend options $key $value
    }
}
set top [dict get $options top]
set sdc [dict get $options sdc]
set out [dict get $options out]
set threads [expr {[dict exists $options threads] ? [dict get $options threads] : 8}]
set_thread_count $threads

# libraries: LVT at the slow corner, then the RVT buffers that the port
# drivers name, then macros
set libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz
               OA_LVT_SS_nldm_211120.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz
               SEQ_LVT_SS_nldm_220123.lib INVBUF_RVT_SS_nldm_220122.lib.gz} {
    read_liberty $libs/asap7sc7p5t_$group
}
foreach macro {fakeram_256x64 fakeram7_128x64 fakeram7_256x32} {
    read_liberty $libs/$macro.lib
}
if {[dict exists $options macro_lib]} {
    foreach lib [dict get $options macro_lib] { read_liberty $lib }
}

# DFFHQx4 has no scan twin, so every register must map to DFFHQN for the
# swap to SDFH after the floorplan. RVT is read for the port drivers only.
set_dont_use {*_ASAP7_75t_R DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF*
              *x1p*_ASAP7* *xp*_ASAP7*}

# Registers pair by name with the RTL, keep their polarity and stay even
# where they are constant or equal, so that the register-level checks hold.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

# sources
set blackboxes [expr {[dict exists $options blackbox] ? [dict get $options blackbox] : {}}]
set read_options [list -top $top]
foreach box $blackboxes { lappend read_options -blackbox $box }
read_rtl {*}$read_options {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Both tie cells of every revision bit stay, and the revision nets stay as
# nets into the ID read, so that a metal change can move a bit to the other
# cell. Without this the unused cells go and the ID folds to constants.
set_dont_touch [get_cells -quiet -hierarchical {*u_revision.g_bit*u_high *u_revision.g_bit*u_low}]
set_dont_touch [get_nets -quiet -hierarchical *u_revision.revision*]

# Synthesis aims 5% beyond the layout's late derate. At 5% it built ripple
# adders that the placed top missed by 48 ps, and at 10% it missed by 17.
set_timing_derate -late 1.10

synthesize -stages $out/stages
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_memories > $out/memories.rpt
report_checks -path_count 20 > $out/timing.rpt
write_netlist $out/$top.v
