# cfo_tile: sign-off configuration of the hardened derotator tile
include = "signoff/cfo_tile.limits.toml"
design = "designs/cfo_tile.json"

[files]
synth = "build/cfo_tile/synth/cfo_tile.v"
def = "build/cfo_tile/final.def"
gds = "build/cfo_tile/final.gds"

# The top feeds the tile only where its M6 straps cross the tile's M5 pins,
# so the drop is taken from those crossings alone, with tile 0 as placed
# (python3 flow/tile_feeds.py build/cfo_tile/final.def build/alpheratz_cfo/2_grid.def,
# 4.32 um apart).
[power]
sources.VDD = [["M5", 2.352, 3.972], ["M5", 2.352, 8.292], ["M5", 2.352, 12.612], ["M5", 2.352, 16.932], ["M5", 2.352, 21.252], ["M5", 2.352, 25.572], ["M5", 2.352, 29.892], ["M5", 2.352, 34.212], ["M5", 6.672, 3.972], ["M5", 6.672, 8.292], ["M5", 6.672, 12.612], ["M5", 6.672, 16.932], ["M5", 6.672, 21.252], ["M5", 6.672, 25.572], ["M5", 6.672, 29.892], ["M5", 6.672, 34.212], ["M5", 10.992, 3.972], ["M5", 10.992, 8.292], ["M5", 10.992, 12.612], ["M5", 10.992, 16.932], ["M5", 10.992, 21.252], ["M5", 10.992, 25.572], ["M5", 10.992, 29.892], ["M5", 10.992, 34.212], ["M5", 15.312, 3.972], ["M5", 15.312, 8.292], ["M5", 15.312, 12.612], ["M5", 15.312, 16.932], ["M5", 15.312, 21.252], ["M5", 15.312, 25.572], ["M5", 15.312, 29.892], ["M5", 15.312, 34.212], ["M5", 19.632, 3.972], ["M5", 19.632, 8.292], ["M5", 19.632, 12.612], ["M5", 19.632, 16.932], ["M5", 19.632, 21.252], ["M5", 19.632, 25.572], ["M5", 19.632, 29.892], ["M5", 19.632, 34.212], ["M5", 23.952, 3.972], ["M5", 23.952, 8.292], ["M5", 23.952, 12.612], ["M5", 23.952, 16.932], ["M5", 23.952, 21.252], ["M5", 23.952, 25.572], ["M5", 23.952, 29.892], ["M5", 23.952, 34.212], ["M5", 28.272, 3.972], ["M5", 28.272, 8.292], ["M5", 28.272, 12.612], ["M5", 28.272, 16.932], ["M5", 28.272, 21.252], ["M5", 28.272, 25.572], ["M5", 28.272, 29.892], ["M5", 28.272, 34.212], ["M5", 32.592, 3.972], ["M5", 32.592, 8.292], ["M5", 32.592, 12.612], ["M5", 32.592, 16.932], ["M5", 32.592, 21.252], ["M5", 32.592, 25.572], ["M5", 32.592, 29.892], ["M5", 32.592, 34.212], ["M5", 36.912, 3.972], ["M5", 36.912, 8.292], ["M5", 36.912, 12.612], ["M5", 36.912, 16.932], ["M5", 36.912, 21.252], ["M5", 36.912, 25.572], ["M5", 36.912, 29.892], ["M5", 36.912, 34.212], ["M5", 41.232, 3.972], ["M5", 41.232, 8.292], ["M5", 41.232, 12.612], ["M5", 41.232, 16.932], ["M5", 41.232, 21.252], ["M5", 41.232, 25.572], ["M5", 41.232, 29.892], ["M5", 41.232, 34.212], ["M5", 45.552, 3.972], ["M5", 45.552, 8.292], ["M5", 45.552, 12.612], ["M5", 45.552, 16.932], ["M5", 45.552, 21.252], ["M5", 45.552, 25.572], ["M5", 45.552, 29.892], ["M5", 45.552, 34.212], ["M5", 49.872, 3.972], ["M5", 49.872, 8.292], ["M5", 49.872, 12.612], ["M5", 49.872, 16.932], ["M5", 49.872, 21.252], ["M5", 49.872, 25.572], ["M5", 49.872, 29.892], ["M5", 49.872, 34.212], ["M5", 54.192, 3.972], ["M5", 54.192, 8.292], ["M5", 54.192, 12.612], ["M5", 54.192, 16.932], ["M5", 54.192, 21.252], ["M5", 54.192, 25.572], ["M5", 54.192, 29.892], ["M5", 54.192, 34.212], ["M5", 58.512, 3.972], ["M5", 58.512, 8.292], ["M5", 58.512, 12.612], ["M5", 58.512, 16.932], ["M5", 58.512, 21.252], ["M5", 58.512, 25.572], ["M5", 58.512, 29.892], ["M5", 58.512, 34.212], ["M5", 62.832, 3.972], ["M5", 62.832, 8.292], ["M5", 62.832, 12.612], ["M5", 62.832, 16.932], ["M5", 62.832, 21.252], ["M5", 62.832, 25.572], ["M5", 62.832, 29.892], ["M5", 62.832, 34.212], ["M5", 67.152, 3.972], ["M5", 67.152, 8.292], ["M5", 67.152, 12.612], ["M5", 67.152, 16.932], ["M5", 67.152, 21.252], ["M5", 67.152, 25.572], ["M5", 67.152, 29.892], ["M5", 67.152, 34.212], ["M5", 71.472, 3.972], ["M5", 71.472, 8.292], ["M5", 71.472, 12.612], ["M5", 71.472, 16.932], ["M5", 71.472, 21.252], ["M5", 71.472, 25.572], ["M5", 71.472, 29.892], ["M5", 71.472, 34.212], ["M5", 75.792, 3.972], ["M5", 75.792, 8.292], ["M5", 75.792, 12.612], ["M5", 75.792, 16.932], ["M5", 75.792, 21.252], ["M5", 75.792, 25.572], ["M5", 75.792, 29.892], ["M5", 75.792, 34.212], ["M5", 80.112, 3.972], ["M5", 80.112, 8.292], ["M5", 80.112, 12.612], ["M5", 80.112, 16.932], ["M5", 80.112, 21.252], ["M5", 80.112, 25.572], ["M5", 80.112, 29.892], ["M5", 80.112, 34.212], ["M5", 84.432, 3.972], ["M5", 84.432, 8.292], ["M5", 84.432, 12.612], ["M5", 84.432, 16.932], ["M5", 84.432, 21.252], ["M5", 84.432, 25.572], ["M5", 84.432, 29.892], ["M5", 84.432, 34.212], ["M5", 88.752, 3.972], ["M5", 88.752, 8.292], ["M5", 88.752, 12.612], ["M5", 88.752, 16.932], ["M5", 88.752, 21.252], ["M5", 88.752, 25.572], ["M5", 88.752, 29.892], ["M5", 88.752, 34.212], ["M5", 93.072, 3.972], ["M5", 93.072, 8.292], ["M5", 93.072, 12.612], ["M5", 93.072, 16.932], ["M5", 93.072, 21.252], ["M5", 93.072, 25.572], ["M5", 93.072, 29.892], ["M5", 93.072, 34.212], ["M5", 97.392, 3.972], ["M5", 97.392, 8.292], ["M5", 97.392, 12.612], ["M5", 97.392, 16.932], ["M5", 97.392, 21.252], ["M5", 97.392, 25.572], ["M5", 97.392, 29.892], ["M5", 97.392, 34.212], ["M5", 101.712, 3.972], ["M5", 101.712, 8.292], ["M5", 101.712, 12.612], ["M5", 101.712, 16.932], ["M5", 101.712, 21.252], ["M5", 101.712, 25.572], ["M5", 101.712, 29.892], ["M5", 101.712, 34.212], ["M5", 106.032, 3.972], ["M5", 106.032, 8.292], ["M5", 106.032, 12.612], ["M5", 106.032, 16.932], ["M5", 106.032, 21.252], ["M5", 106.032, 25.572], ["M5", 106.032, 29.892], ["M5", 106.032, 34.212], ["M5", 110.352, 3.972], ["M5", 110.352, 8.292], ["M5", 110.352, 12.612], ["M5", 110.352, 16.932], ["M5", 110.352, 21.252], ["M5", 110.352, 25.572], ["M5", 110.352, 29.892], ["M5", 110.352, 34.212]]
sources.VSS = [["M5", 2.160, 3.588], ["M5", 2.160, 7.908], ["M5", 2.160, 12.228], ["M5", 2.160, 16.548], ["M5", 2.160, 20.868], ["M5", 2.160, 25.188], ["M5", 2.160, 29.508], ["M5", 2.160, 33.828], ["M5", 2.160, 38.148], ["M5", 6.480, 3.588], ["M5", 6.480, 7.908], ["M5", 6.480, 12.228], ["M5", 6.480, 16.548], ["M5", 6.480, 20.868], ["M5", 6.480, 25.188], ["M5", 6.480, 29.508], ["M5", 6.480, 33.828], ["M5", 6.480, 38.148], ["M5", 10.800, 3.588], ["M5", 10.800, 7.908], ["M5", 10.800, 12.228], ["M5", 10.800, 16.548], ["M5", 10.800, 20.868], ["M5", 10.800, 25.188], ["M5", 10.800, 29.508], ["M5", 10.800, 33.828], ["M5", 10.800, 38.148], ["M5", 15.120, 3.588], ["M5", 15.120, 7.908], ["M5", 15.120, 12.228], ["M5", 15.120, 16.548], ["M5", 15.120, 20.868], ["M5", 15.120, 25.188], ["M5", 15.120, 29.508], ["M5", 15.120, 33.828], ["M5", 15.120, 38.148], ["M5", 19.440, 3.588], ["M5", 19.440, 7.908], ["M5", 19.440, 12.228], ["M5", 19.440, 16.548], ["M5", 19.440, 20.868], ["M5", 19.440, 25.188], ["M5", 19.440, 29.508], ["M5", 19.440, 33.828], ["M5", 19.440, 38.148], ["M5", 23.760, 3.588], ["M5", 23.760, 7.908], ["M5", 23.760, 12.228], ["M5", 23.760, 16.548], ["M5", 23.760, 20.868], ["M5", 23.760, 25.188], ["M5", 23.760, 29.508], ["M5", 23.760, 33.828], ["M5", 23.760, 38.148], ["M5", 28.080, 3.588], ["M5", 28.080, 7.908], ["M5", 28.080, 12.228], ["M5", 28.080, 16.548], ["M5", 28.080, 20.868], ["M5", 28.080, 25.188], ["M5", 28.080, 29.508], ["M5", 28.080, 33.828], ["M5", 28.080, 38.148], ["M5", 32.400, 3.588], ["M5", 32.400, 7.908], ["M5", 32.400, 12.228], ["M5", 32.400, 16.548], ["M5", 32.400, 20.868], ["M5", 32.400, 25.188], ["M5", 32.400, 29.508], ["M5", 32.400, 33.828], ["M5", 32.400, 38.148], ["M5", 36.720, 3.588], ["M5", 36.720, 7.908], ["M5", 36.720, 12.228], ["M5", 36.720, 16.548], ["M5", 36.720, 20.868], ["M5", 36.720, 25.188], ["M5", 36.720, 29.508], ["M5", 36.720, 33.828], ["M5", 36.720, 38.148], ["M5", 41.040, 3.588], ["M5", 41.040, 7.908], ["M5", 41.040, 12.228], ["M5", 41.040, 16.548], ["M5", 41.040, 20.868], ["M5", 41.040, 25.188], ["M5", 41.040, 29.508], ["M5", 41.040, 33.828], ["M5", 41.040, 38.148], ["M5", 45.360, 3.588], ["M5", 45.360, 7.908], ["M5", 45.360, 12.228], ["M5", 45.360, 16.548], ["M5", 45.360, 20.868], ["M5", 45.360, 25.188], ["M5", 45.360, 29.508], ["M5", 45.360, 33.828], ["M5", 45.360, 38.148], ["M5", 49.680, 3.588], ["M5", 49.680, 7.908], ["M5", 49.680, 12.228], ["M5", 49.680, 16.548], ["M5", 49.680, 20.868], ["M5", 49.680, 25.188], ["M5", 49.680, 29.508], ["M5", 49.680, 33.828], ["M5", 49.680, 38.148], ["M5", 54.000, 3.588], ["M5", 54.000, 7.908], ["M5", 54.000, 12.228], ["M5", 54.000, 16.548], ["M5", 54.000, 20.868], ["M5", 54.000, 25.188], ["M5", 54.000, 29.508], ["M5", 54.000, 33.828], ["M5", 54.000, 38.148], ["M5", 58.320, 3.588], ["M5", 58.320, 7.908], ["M5", 58.320, 12.228], ["M5", 58.320, 16.548], ["M5", 58.320, 20.868], ["M5", 58.320, 25.188], ["M5", 58.320, 29.508], ["M5", 58.320, 33.828], ["M5", 58.320, 38.148], ["M5", 62.640, 3.588], ["M5", 62.640, 7.908], ["M5", 62.640, 12.228], ["M5", 62.640, 16.548], ["M5", 62.640, 20.868], ["M5", 62.640, 25.188], ["M5", 62.640, 29.508], ["M5", 62.640, 33.828], ["M5", 62.640, 38.148], ["M5", 66.960, 3.588], ["M5", 66.960, 7.908], ["M5", 66.960, 12.228], ["M5", 66.960, 16.548], ["M5", 66.960, 20.868], ["M5", 66.960, 25.188], ["M5", 66.960, 29.508], ["M5", 66.960, 33.828], ["M5", 66.960, 38.148], ["M5", 71.280, 3.588], ["M5", 71.280, 7.908], ["M5", 71.280, 12.228], ["M5", 71.280, 16.548], ["M5", 71.280, 20.868], ["M5", 71.280, 25.188], ["M5", 71.280, 29.508], ["M5", 71.280, 33.828], ["M5", 71.280, 38.148], ["M5", 75.600, 3.588], ["M5", 75.600, 7.908], ["M5", 75.600, 12.228], ["M5", 75.600, 16.548], ["M5", 75.600, 20.868], ["M5", 75.600, 25.188], ["M5", 75.600, 29.508], ["M5", 75.600, 33.828], ["M5", 75.600, 38.148], ["M5", 79.920, 3.588], ["M5", 79.920, 7.908], ["M5", 79.920, 12.228], ["M5", 79.920, 16.548], ["M5", 79.920, 20.868], ["M5", 79.920, 25.188], ["M5", 79.920, 29.508], ["M5", 79.920, 33.828], ["M5", 79.920, 38.148], ["M5", 84.240, 3.588], ["M5", 84.240, 7.908], ["M5", 84.240, 12.228], ["M5", 84.240, 16.548], ["M5", 84.240, 20.868], ["M5", 84.240, 25.188], ["M5", 84.240, 29.508], ["M5", 84.240, 33.828], ["M5", 84.240, 38.148], ["M5", 88.560, 3.588], ["M5", 88.560, 7.908], ["M5", 88.560, 12.228], ["M5", 88.560, 16.548], ["M5", 88.560, 20.868], ["M5", 88.560, 25.188], ["M5", 88.560, 29.508], ["M5", 88.560, 33.828], ["M5", 88.560, 38.148], ["M5", 92.880, 3.588], ["M5", 92.880, 7.908], ["M5", 92.880, 12.228], ["M5", 92.880, 16.548], ["M5", 92.880, 20.868], ["M5", 92.880, 25.188], ["M5", 92.880, 29.508], ["M5", 92.880, 33.828], ["M5", 92.880, 38.148], ["M5", 97.200, 3.588], ["M5", 97.200, 7.908], ["M5", 97.200, 12.228], ["M5", 97.200, 16.548], ["M5", 97.200, 20.868], ["M5", 97.200, 25.188], ["M5", 97.200, 29.508], ["M5", 97.200, 33.828], ["M5", 97.200, 38.148], ["M5", 101.520, 3.588], ["M5", 101.520, 7.908], ["M5", 101.520, 12.228], ["M5", 101.520, 16.548], ["M5", 101.520, 20.868], ["M5", 101.520, 25.188], ["M5", 101.520, 29.508], ["M5", 101.520, 33.828], ["M5", 101.520, 38.148], ["M5", 105.840, 3.588], ["M5", 105.840, 7.908], ["M5", 105.840, 12.228], ["M5", 105.840, 16.548], ["M5", 105.840, 20.868], ["M5", 105.840, 25.188], ["M5", 105.840, 29.508], ["M5", 105.840, 33.828], ["M5", 105.840, 38.148], ["M5", 110.160, 3.588], ["M5", 110.160, 7.908], ["M5", 110.160, 12.228], ["M5", 110.160, 16.548], ["M5", 110.160, 20.868], ["M5", 110.160, 25.188], ["M5", 110.160, 29.508], ["M5", 110.160, 33.828], ["M5", 110.160, 38.148]]

# Port budgets of the tile. The specification locks none; they follow from
# the top's registers that face each port (doc/flow.rst, Tile port budgets).
[[timing.port]]
name = ["in_data*"]
modes = ["func"]
input_ns = [0.0, 0.330]

[[timing.port]]
name = ["out_data*"]
modes = ["func"]
output_ns = [0.0, 0.330]

[[timing.port]]
name = ["in_valid", "tile_phase*", "freq*", "est_en", "est_last", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.560]

[[timing.port]]
name = ["est_p*", "est_d*"]
modes = ["func"]
output_ns = [0.0, 0.560]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 35.0]
output_pct = [0.0, 35.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[mode]]
name = "func"
sdc = ["constraints/cfo_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cfo_tile.shift.sdc"]

# scan chains exist only in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL ties scan_out low; flops are swapped after the floorplan and stitched by location after global placement"

# SRAMs of the top, which the testbench runs around the tile
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]
