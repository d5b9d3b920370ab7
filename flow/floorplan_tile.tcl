# Tile floorplan: a 3:1 core at 60% of the cell area, scan flops counted

source $::env(FLOW_DIR)/setup.tcl
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Cell area as the swap to SDFH will leave it, since the core is sized
# before the scan flops exist.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[regexp {^DFFHQNx([0-9])_(ASAP7_75t_.*)$} [$master getName] -> drive suffix]} {
        set twin [$db findMaster SDFHx${drive}_$suffix]
        set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    }
    set cell_area [expr {$cell_area + $area}]
}

set utilization 0.60
set aspect 3.0
set site_width 0.054
set row_height 0.27
set core_area [expr {$cell_area / $utilization}]
set core_width [expr {sqrt($core_area * $aspect)}]
set rows [expr {2 * int(ceil($core_width / $aspect / $row_height / 2.0))}]
set sites [expr {int(ceil($core_width / $site_width))}]

# The outline and pins are frozen at the size that the first synthesis gave
# (138 rows of 2,059 sites), which the top's floorplan and the neighbours'
# pin order rest on. A smaller netlist keeps it and leaves more room.
if {$rows > 138 || $sites > 2059} {
    error "floorplan: the cells need $rows rows of $sites sites, beyond the frozen outline"
}
set rows 138
set sites 2059

# The margin keeps the first and last rows clear of the pins, and is a
# whole number of rows and sites.
set margin_y [expr {4 * $row_height}]
set margin_x [expr {20 * $site_width}]
initialize_floorplan -site asap7sc7p5t -rows $rows -sites $sites \
    -core_space [list $margin_y $margin_y $margin_x $margin_x]
source $platform/openRoad/make_tracks.tcl
align_tracks_to_rows

puts [format "floorplan: cells %.1f um2, core %.2f x %.2f um, %d rows of %d sites, %.1f%% utilization" \
    $cell_area [expr {$sites * $site_width}] [expr {$rows * $row_height}] $rows $sites \
    [expr {100.0 * $cell_area / ($sites * $site_width * $rows * $row_height)}]]

save_stage 1_floorplan 1
