# alpheratz_cfo: the macro, with eight cfo_tile instances and five SRAMs.
kind = "block"
kit = "asap7"
cells = 38000                      # twice the top's own planned 19,000 cells

[limits]
ir_drop_pct = 1.7                  # the top's share of the 2% static drop per rail

[routing]
top_layer = "M7"                   # signals to M7, M8 and M9 for power
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 2.0, fakeram7_128x64 = 2.0, fakeram7_256x32 = 2.0 }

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

# data stream to and from the abutted equalizer and carrier-phase recovery
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.330]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 0.330]

# configuration packet chain between stacked copies
[[timing.port]]
name = ["pkt_in_*"]
modes = ["func"]
input_ns = [0.0, 0.376]

[[timing.port]]
name = ["pkt_out_*"]
modes = ["func"]
output_ns = [0.0, 0.376]

# every other port in func (rst_n), and the drive and load of all ports
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# every port during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 35.0]
output_pct = [0.0, 35.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# throughput at the full input rate, from the testbench's workload run:
# 64 symbols per cycle with LANES = 8, as set from the first synthesis
[[goal]]
figure = "bench_min_symbols_per_cycle"
min = 64

# west-pin to east-pin latency over all runs
[[goal]]
figure = "bench_max_latency_cycles"
max = 10

# macro outline, added at RTL freeze: eight tiles at the 60% outline
# (about 115.9 x 40.3 um) in the frozen column of channels, strips, band and
# margins, 140.9 x 484.1 um
[[goal]]
figure = "die_area_um2"
max = 68200
