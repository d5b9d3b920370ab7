# Top floorplan: a column of eight R0 tiles with the estimator band in the
# middle, register strips beside the tiles and 10 um channels between blocks

source $::env(FLOW_DIR)/setup.tcl
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

proc snap {value step} { expr {round($value / $step) * $step} }

# Blocks stand on a grid that is common to the rows and sites and to the M4
# and M5 tracks (0.048 um), so that their pins lie on the top's tracks and
# the router can reach them.
set block_grid_x 0.432
set block_grid_y 2.16
proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Sizes. The strips hold the port registers at their tile's height, the
# channels carry repeaters and hold buffers, and the south margin holds the
# clock, reset, scan and packet-input registers.
lassign [master_size cfo_tile] tile_width tile_height
set channel 10.0
set strip 10.0
set edge 2.5
set band 55.0
set south 15.0
set north 10.0

set die_width [snap [expr {$tile_width + 2 * ($strip + $edge)}] $site_width]
set tile_x [snap [expr {($die_width - $tile_width) / 2}] $block_grid_x]
# Each tile is placed from the one below it, so that every channel stays
# within a grid step of its width.
set tile_y [list [snap $south $block_grid_y]]
for {set t 1} {$t < 8} {incr t} {
    set y [expr {[lindex $tile_y end] + $tile_height + $channel}]
    if {$t == 4} { set y [expr {$y + $band + $channel}] }
    lappend tile_y [snap $y $block_grid_y]
}
set band_low [expr {[lindex $tile_y 3] + $tile_height + $channel}]
set band_high [expr {$band_low + $band}]
set die_height [snap [expr {[lindex $tile_y 7] + $tile_height + $north}] $row_height]

# Rows cover the whole die but for a thin margin; blocks cut them below.
set margin [expr {2 * $row_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list [expr {20 * $site_width}] $margin \
                     [expr {$die_width - 20 * $site_width}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# tiles, all R0 so the west pins keep lane order
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "cfo_tile"} continue
    set t [regsub {^u_tile} [$inst getName] {}]
    place_macro -macro_name [$inst getName] -location [list $tile_x [lindex $tile_y $t]] -orientation R0 -exact
}

# SRAMs, found by master: the two capture SRAMs as a pair around one pin
# channel, the FFT banks stacked beside the power SRAM around another, all
# at the east side of the band where the spectrum logic sits
proc sram {master} {
    set found [lsort [lmap inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        $inst getName
    }]]
    if {![llength $found]} { error "no instance of $master" }
    return $found
}
lassign [sram fakeram_256x64] capture_a capture_b
lassign [sram fakeram7_128x64] fft_a fft_b
set power [sram fakeram7_256x32]
lassign [master_size fakeram_256x64] capture_width capture_height
lassign [master_size fakeram7_128x64] fft_width fft_height
lassign [master_size fakeram7_256x32] power_width power_height
set pin_channel 8.0
set pair_gap 10.0
set east_clearance 6.0

set x [expr {$die_width - $east_clearance - $power_width}]
set y [expr {$band_low + ($band - $power_height) / 2}]
place_macro -macro_name $power -location [list [snap $x $site_width] [snap $y $block_grid_y]] -orientation R0 -exact
set x [expr {$x - $pin_channel - $fft_width}]
# The FFT banks stand one grid step apart, because abutted their pins at the
# seam lay too near the other bank's obstruction.
set bank_gap $block_grid_y
set y [expr {$band_low + ($band - 2 * $fft_height - $bank_gap) / 2}]
place_macro -macro_name $fft_a -location [list [snap $x $site_width] [snap $y $block_grid_y]] -orientation MY -exact
place_macro -macro_name $fft_b -location [list [snap $x $site_width] [snap [expr {$y + $fft_height + $bank_gap}] $block_grid_y]] -orientation MY -exact
set x [expr {$x - $pair_gap - $capture_width}]
set y [expr {$band_low + ($band - $capture_height) / 2}]
place_macro -macro_name $capture_b -location [list [snap $x $site_width] [snap $y $block_grid_y]] -orientation R0 -exact
set x [expr {$x - $pin_channel - $capture_width}]
place_macro -macro_name $capture_a -location [list [snap $x $site_width] [snap $y $block_grid_y]] -orientation MY -exact

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# A one-row halo keeps cells off the block edges.
cut_rows -halo_width_x 0.54 -halo_width_y 0.54

puts [format "floorplan: die %.2f x %.2f um, tiles %.2f x %.2f um at x %.2f, band %.2f to %.2f um" \
    $die_width $die_height $tile_width $tile_height $tile_x $band_low $band_high]

save_stage 1_floorplan 1
