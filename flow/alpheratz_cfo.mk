# alpheratz_cfo layout settings

# routing: signals to M7, supply on M8 and M9
alpheratz_cfo_TOP_LAYER = M7

# global placement
alpheratz_cfo_PLACE_DENSITY = 0.62
