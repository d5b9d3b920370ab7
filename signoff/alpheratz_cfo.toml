# alpheratz_cfo: sign-off configuration of the macro
include = "signoff/alpheratz_cfo.limits.toml"
design = "designs/alpheratz_cfo.json"

[files]
synth = "build/alpheratz_cfo/synth/alpheratz_cfo.v"
def = "build/alpheratz_cfo/final.def"
gds = "build/alpheratz_cfo/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/alpheratz_cfo.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/alpheratz_cfo.shift.sdc"]

# SRAMs, with models that write the word as given
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# the hardened tile, from its own run
[[macro]]
name = "cfo_tile"
lef = "build/cfo_tile/cfo_tile.lef"
gds = "build/cfo_tile/final.gds"
lib = { slow = "build/cfo_tile/cfo_tile_ss.lib", typical = "build/cfo_tile/cfo_tile_tt.lib", fast = "build/cfo_tile/cfo_tile_ff.lib" }

# scan chains exist only in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL ties scan_out low; flops are swapped after the floorplan and stitched by location after global placement"
