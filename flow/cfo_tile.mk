# cfo_tile layout settings

# routing: M1 to M5, supply pins on M5
cfo_tile_BOTTOM_LAYER = M1
cfo_tile_TOP_LAYER = M5

# global placement
cfo_tile_PLACE_DENSITY = 0.66
