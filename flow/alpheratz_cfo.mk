# alpheratz_cfo layout settings

# Routing: signals on M2 to M7, supply on M8 and M9. The router's wires
# and patches on M1 at the cells' pins broke the kit's V0 width rule once.
alpheratz_cfo_BOTTOM_LAYER = M2
alpheratz_cfo_TOP_LAYER = M7

# global placement
alpheratz_cfo_PLACE_DENSITY = 0.62
