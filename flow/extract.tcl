# Parasitics of a routed DEF, extracted as sign-off extracts them. The
# router's own extraction gave 7% more capacitance and no resistance in the
# cuts, and read hold at the input registers up to 14 ps better than
# sign-off at FF.

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach macro {fakeram_256x64 fakeram7_128x64 fakeram7_256x32} {
    read_lef $platform/lef/$macro.lef
}
if {[info exists ::env(TILE_LEF)] && $::env(TILE_LEF) ne ""} {
    read_lef $::env(TILE_LEF)
}
read_def $::env(DEF)

# cut resistances from the platform's estimates, in ohms
set rc_file [open $platform/setRC.tcl]
foreach line [split [read $rc_file] \n] {
    if {[regexp {^set_layer_rc -via (V\d+) -resistance (\S+)} $line -> cut kilohms]} {
        [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kilohms * 1000.0}]
    }
}
close $rc_file

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
