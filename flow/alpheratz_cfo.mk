# alpheratz_cfo layout settings

# Synthesis and layout run at this thread count whatever make is given,
# since placement and routing follow it and an ECO may only land on a base
# rebuilt exactly as it was signed off.
alpheratz_cfo_THREADS = 8

# Routing: signals on M2 to M7, supply on M8 and M9. The router's wires
# and patches on M1 at the cells' pins broke the kit's V0 width rule once.
alpheratz_cfo_BOTTOM_LAYER = M2
alpheratz_cfo_TOP_LAYER = M7

# global placement, without the placer's own timing repair
alpheratz_cfo_PLACE_DENSITY = 0.62
alpheratz_cfo_PLACE_REPAIR = 0

# setup repair after detailed placement on the failing ends alone
alpheratz_cfo_PLACE_SETUP_MARGIN = -1

# hold margins by stage, from the flow's hold slack against sign-off's on
# one routed database (doc/flow.rst)
alpheratz_cfo_HOLD_MARGIN_CTS = 7
alpheratz_cfo_HOLD_MARGIN_GROUTE = 8
alpheratz_cfo_HOLD_MARGIN_ECO = 1

# ECO after sign-off: hold is repaired at FF in a session of that corner
# alone, as sign-off times it. With both corners loaded the port budgets
# count from another mean arrival, and an input that the flow passed by
# 10.6 ps missed by 0.09 ps at sign-off.
alpheratz_cfo_ECO = 1
alpheratz_cfo_ECO_CORNERS = FF
alpheratz_cfo_ECO_FROM = 9_trim

# Spare groups as in the tile, over bins of 20 um, with none in the
# channels between tiles. The register file holds 16 revision tie cells.
alpheratz_cfo_SPARE_SHARE = 0.015
alpheratz_cfo_SPARE_BIN = 20
alpheratz_cfo_SPARE_RADIUS = 6
# every standard cell within this many um of a group, margins included
alpheratz_cfo_SPARE_REACH = 40
alpheratz_cfo_REVISION_CELLS = 16
