# Tile 3's clock pin 85 ps late, past the top's 350 ps share, and tile 5's
# own tree 90 ps late at its root net, past the tile's 200 ps share.
source [file join [file dirname [info script]] flat_late_tile.tcl]

set root [get_nets u_tile5/clknet_0_clk]
set driver [get_pins -of_objects $root -filter "direction == output"]
foreach pin [get_pins -of_objects $root -filter "direction == input"] {
    set_assigned_delay -net -from $driver -to $pin 90
}
