# cfo_tile_rehearsal: the tile after a metal-only ECO that keeps its function,
# judged by frozen, equiv, rtl, lvs, drc and slack only
include = "signoff/cfo_tile.limits.toml"
design = "designs/cfo_tile.json"

[files]
synth = "build/cfo_tile/synth/cfo_tile.v"
def = "build/cfo_tile_rehearsal/final.def"
gds = "build/cfo_tile_rehearsal/final.gds"

# One register's next-state cone is built again from spare cells and the
# old gates are cut out, so only wiring may change on the routed base.
[frozen]
start = "build/cfo_tile/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]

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
