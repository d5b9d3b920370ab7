# Tile 3's clock reaches its tree 85 ps late, as a stock tree once placed a
# block's registers, so the flat timing check must fail at its boundary.
foreach pin [get_pins -of_objects [get_nets u_tile3/clk]] {
    if {[get_property $pin direction] ne "input"} continue
    set edges [[lindex [$pin vertices] 0] in_edge_iterator]
    set driver [[$edges next] from_pin]
    $edges finish
    set_assigned_delay -net -from $driver -to $pin 85
}
