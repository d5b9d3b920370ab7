# cfo_tile: the derotator tile, hardened once and placed eight times in alpheratz_cfo.
kind = "block"
kit = "asap7"
cells = 52000                      # twice the planned 26,000 cells at LANES = 8

[limits]
ir_drop_pct = 0.3                  # the tile's share of the 2% static drop per rail

[routing]
top_layer = "M5"                   # the tile is routed on M1 to M5
top_supply_layer = "M5"

# functional clock: 1.0625 GHz at SS 0.63 V 100 C, hold also at FF
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# outline at the specified 60% utilization, added at RTL freeze: 2,606 um2 of
# cells need 4,344 um2 of core, and the frozen core margin adds 325 um2
[[goal]]
figure = "die_area_um2"
max = 4700
