# cfo_tile layout settings

# Synthesis and layout run at this thread count whatever make is given,
# since placement and routing follow it and an ECO may only land on a base
# rebuilt exactly as it was signed off.
cfo_tile_THREADS = 8

# Routing: signals on M2 to M5, supply pins on M5. M1 is left to the cells'
# pins, since the router's wires there broke the kit's V0 width rule
# (V0.M1.AUX.3) once the HB delay cells were in.
cfo_tile_BOTTOM_LAYER = M2
cfo_tile_TOP_LAYER = M5

# global placement
cfo_tile_PLACE_DENSITY = 0.66

# hold margins by stage, from the flow's hold slack against sign-off's on
# one routed database (doc/flow.rst)
cfo_tile_HOLD_MARGIN_CTS = 10
cfo_tile_HOLD_MARGIN_GROUTE = 8
cfo_tile_HOLD_MARGIN_ECO = 13

# setup margins by stage, from the flow's setup slack against sign-off's on
# the routed tile (doc/flow.rst)
cfo_tile_SETUP_MARGIN_CTS = 30
cfo_tile_SETUP_MARGIN_GROUTE = 30

# power recovery on the paths that meet, after each setup repair
cfo_tile_RECOVER_POWER = 100
cfo_tile_SLACK_FOR_POWER = 1

# Spare groups: 1.5% of the standard-cell area, shared out over bins of
# 14 um, each group within 5 um of its bin's centroid (doc/flow.rst)
cfo_tile_SPARE_SHARE = 0.015
cfo_tile_SPARE_BIN = 14
cfo_tile_SPARE_RADIUS = 5
cfo_tile_REVISION_CELLS = 0
