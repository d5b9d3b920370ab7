# Tile views for the top: an abstract from the placed database and a
# Liberty model at SS. The constraints come without the port drivers, whose
# delay would otherwise be counted into every arc of the model.

source $::env(FLOW_DIR)/setup.tcl
read_db $build/6_place.odb
read_sdc $::env(VIEW_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ${design}_ss -cell_name $design $build/${design}_ss.lib
write_abstract_lef -bloat_occupied_layers $build/$design.lef
