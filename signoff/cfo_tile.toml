# cfo_tile: sign-off configuration of the hardened derotator tile
include = "signoff/cfo_tile.limits.toml"
design = "designs/cfo_tile.json"

[files]
synth = "build/cfo_tile/synth/cfo_tile.v"
def = "build/cfo_tile/final.def"
gds = "build/cfo_tile/final.gds"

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
