# Tile views for the top: an abstract from the routed database and a
# Liberty model of one corner. Each corner is written in a session of its
# own, since with several loaded every view gets the slow clock-to-output.
# The constraints come without the port drivers, whose delay would
# otherwise be counted into every arc of the model.

source $::env(FLOW_DIR)/setup.tcl
read_db $build/final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $build/final.spef

set name ${design}_[string tolower $corner]
write_timing_model -library_name $name -cell_name $design $build/$name.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/$design.lef
}
