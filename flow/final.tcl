# Timing at both corners, and the final database, DEF, netlist and GDS

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/stage_report.tcl
set ::clock_tree_built 1
load_stage [expr {[info exists ::env(ROUTED)] ? $::env(ROUTED) : "9_route"}]

# A Verilog module holds nets and instances in one name space.
set block [ord::get_db_block]
set clashes [lsearch -all -inline -not [lmap inst [$block getInsts] {
    expr {[$block findNet [$inst getName]] eq "NULL" ? "" : [$inst getName]}
}] {}]
if {[llength $clashes]} {
    error "[llength $clashes] instances share a net's name, such as [lrange $clashes 0 4]"
}

# write the layout before extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

extract_routed $platform/rcx_patterns.rules
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_stage final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/final_electrical.rpt

drt::check_drc -output_file $build/reports/final_drc.rpt

# Cells are kept as instances of the kit's layouts. At the top the tiles and
# SRAMs stay empty here, and the tile's own GDS is merged in afterwards.
set gds_cells [list $platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds]
if {$::env(LEVEL) eq "top"} {
    stream_layout $platform/KLayout/asap7.lyt $gds_cells {^(fakeram.*|cfo_tile)$} $build/own.gds
} else {
    stream_layout $platform/KLayout/asap7.lyt $gds_cells {^fakeram.*$} $build/final.gds
}
