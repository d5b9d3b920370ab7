# alpheratz_cfo: sign-off configuration of the macro
include = "signoff/alpheratz_cfo.limits.toml"
design = "designs/alpheratz_cfo.json"

[files]
synth = "build/alpheratz_cfo/synth/alpheratz_cfo.v"
def = "build/alpheratz_cfo/final.def"
gds = "build/alpheratz_cfo/final.gds"

# Supply through bumps of about 16 um on the M9 straps, each rail's 48 um
# apart along every strap and staggered against the other's
# (cd flow && python3 top_feeds.py ../build/alpheratz_cfo/final.def).
[power]
sources.VDD = [["M9", 14.480, 16.531], ["M9", 14.480, 18.531], ["M9", 14.480, 20.531], ["M9", 14.480, 22.531], ["M9", 14.480, 24.531], ["M9", 14.480, 26.531], ["M9", 14.480, 28.531], ["M9", 14.480, 30.531], ["M9", 14.480, 32.531], ["M9", 14.480, 64.531], ["M9", 14.480, 66.531], ["M9", 14.480, 68.531], ["M9", 14.480, 70.531], ["M9", 14.480, 72.531], ["M9", 14.480, 74.531], ["M9", 14.480, 76.531], ["M9", 14.480, 78.531], ["M9", 14.480, 80.531], ["M9", 14.480, 112.531], ["M9", 14.480, 114.531], ["M9", 14.480, 116.531], ["M9", 14.480, 118.531], ["M9", 14.480, 120.531], ["M9", 14.480, 122.531], ["M9", 14.480, 124.531], ["M9", 14.480, 126.531], ["M9", 14.480, 128.531], ["M9", 14.480, 160.531], ["M9", 14.480, 162.531], ["M9", 14.480, 164.531], ["M9", 14.480, 166.531], ["M9", 14.480, 168.531], ["M9", 14.480, 170.531], ["M9", 14.480, 172.531], ["M9", 14.480, 174.531], ["M9", 14.480, 176.531], ["M9", 14.480, 208.531], ["M9", 14.480, 210.531], ["M9", 14.480, 212.531], ["M9", 14.480, 214.531], ["M9", 14.480, 216.531], ["M9", 14.480, 218.531], ["M9", 14.480, 220.531], ["M9", 14.480, 222.531], ["M9", 14.480, 224.531], ["M9", 14.480, 256.531], ["M9", 14.480, 258.531], ["M9", 14.480, 260.531], ["M9", 14.480, 262.531], ["M9", 14.480, 264.531], ["M9", 14.480, 266.531], ["M9", 14.480, 268.531], ["M9", 14.480, 270.531], ["M9", 14.480, 272.531], ["M9", 14.480, 304.531], ["M9", 14.480, 306.531], ["M9", 14.480, 308.531], ["M9", 14.480, 310.531], ["M9", 14.480, 312.531], ["M9", 14.480, 314.531], ["M9", 14.480, 316.531], ["M9", 14.480, 318.531], ["M9", 14.480, 320.531], ["M9", 14.480, 352.531], ["M9", 14.480, 354.531], ["M9", 14.480, 356.531], ["M9", 14.480, 358.531], ["M9", 14.480, 360.531], ["M9", 14.480, 362.531], ["M9", 14.480, 364.531], ["M9", 14.480, 366.531], ["M9", 14.480, 368.531], ["M9", 14.480, 400.531], ["M9", 14.480, 402.531], ["M9", 14.480, 404.531], ["M9", 14.480, 406.531], ["M9", 14.480, 408.531], ["M9", 14.480, 410.531], ["M9", 14.480, 412.531], ["M9", 14.480, 414.531], ["M9", 14.480, 416.531], ["M9", 14.480, 448.531], ["M9", 14.480, 450.531], ["M9", 14.480, 452.531], ["M9", 14.480, 454.531], ["M9", 14.480, 456.531], ["M9", 14.480, 458.531], ["M9", 14.480, 460.531], ["M9", 14.480, 462.531], ["M9", 14.480, 464.531], ["M9", 57.680, 16.531], ["M9", 57.680, 18.531], ["M9", 57.680, 20.531], ["M9", 57.680, 22.531], ["M9", 57.680, 24.531], ["M9", 57.680, 26.531], ["M9", 57.680, 28.531], ["M9", 57.680, 30.531], ["M9", 57.680, 32.531], ["M9", 57.680, 64.531], ["M9", 57.680, 66.531], ["M9", 57.680, 68.531], ["M9", 57.680, 70.531], ["M9", 57.680, 72.531], ["M9", 57.680, 74.531], ["M9", 57.680, 76.531], ["M9", 57.680, 78.531], ["M9", 57.680, 80.531], ["M9", 57.680, 112.531], ["M9", 57.680, 114.531], ["M9", 57.680, 116.531], ["M9", 57.680, 118.531], ["M9", 57.680, 120.531], ["M9", 57.680, 122.531], ["M9", 57.680, 124.531], ["M9", 57.680, 126.531], ["M9", 57.680, 128.531], ["M9", 57.680, 160.531], ["M9", 57.680, 162.531], ["M9", 57.680, 164.531], ["M9", 57.680, 166.531], ["M9", 57.680, 168.531], ["M9", 57.680, 170.531], ["M9", 57.680, 172.531], ["M9", 57.680, 174.531], ["M9", 57.680, 176.531], ["M9", 57.680, 208.531], ["M9", 57.680, 210.531], ["M9", 57.680, 212.531], ["M9", 57.680, 214.531], ["M9", 57.680, 216.531], ["M9", 57.680, 218.531], ["M9", 57.680, 220.531], ["M9", 57.680, 222.531], ["M9", 57.680, 224.531], ["M9", 57.680, 256.531], ["M9", 57.680, 258.531], ["M9", 57.680, 260.531], ["M9", 57.680, 262.531], ["M9", 57.680, 264.531], ["M9", 57.680, 266.531], ["M9", 57.680, 268.531], ["M9", 57.680, 270.531], ["M9", 57.680, 272.531], ["M9", 57.680, 304.531], ["M9", 57.680, 306.531], ["M9", 57.680, 308.531], ["M9", 57.680, 310.531], ["M9", 57.680, 312.531], ["M9", 57.680, 314.531], ["M9", 57.680, 316.531], ["M9", 57.680, 318.531], ["M9", 57.680, 320.531], ["M9", 57.680, 352.531], ["M9", 57.680, 354.531], ["M9", 57.680, 356.531], ["M9", 57.680, 358.531], ["M9", 57.680, 360.531], ["M9", 57.680, 362.531], ["M9", 57.680, 364.531], ["M9", 57.680, 366.531], ["M9", 57.680, 368.531], ["M9", 57.680, 400.531], ["M9", 57.680, 402.531], ["M9", 57.680, 404.531], ["M9", 57.680, 406.531], ["M9", 57.680, 408.531], ["M9", 57.680, 410.531], ["M9", 57.680, 412.531], ["M9", 57.680, 414.531], ["M9", 57.680, 416.531], ["M9", 57.680, 448.531], ["M9", 57.680, 450.531], ["M9", 57.680, 452.531], ["M9", 57.680, 454.531], ["M9", 57.680, 456.531], ["M9", 57.680, 458.531], ["M9", 57.680, 460.531], ["M9", 57.680, 462.531], ["M9", 57.680, 464.531], ["M9", 100.880, 16.531], ["M9", 100.880, 18.531], ["M9", 100.880, 20.531], ["M9", 100.880, 22.531], ["M9", 100.880, 24.531], ["M9", 100.880, 26.531], ["M9", 100.880, 28.531], ["M9", 100.880, 30.531], ["M9", 100.880, 32.531], ["M9", 100.880, 64.531], ["M9", 100.880, 66.531], ["M9", 100.880, 68.531], ["M9", 100.880, 70.531], ["M9", 100.880, 72.531], ["M9", 100.880, 74.531], ["M9", 100.880, 76.531], ["M9", 100.880, 78.531], ["M9", 100.880, 80.531], ["M9", 100.880, 112.531], ["M9", 100.880, 114.531], ["M9", 100.880, 116.531], ["M9", 100.880, 118.531], ["M9", 100.880, 120.531], ["M9", 100.880, 122.531], ["M9", 100.880, 124.531], ["M9", 100.880, 126.531], ["M9", 100.880, 128.531], ["M9", 100.880, 160.531], ["M9", 100.880, 162.531], ["M9", 100.880, 164.531], ["M9", 100.880, 166.531], ["M9", 100.880, 168.531], ["M9", 100.880, 170.531], ["M9", 100.880, 172.531], ["M9", 100.880, 174.531], ["M9", 100.880, 176.531], ["M9", 100.880, 208.531], ["M9", 100.880, 210.531], ["M9", 100.880, 212.531], ["M9", 100.880, 214.531], ["M9", 100.880, 216.531], ["M9", 100.880, 218.531], ["M9", 100.880, 220.531], ["M9", 100.880, 222.531], ["M9", 100.880, 224.531], ["M9", 100.880, 256.531], ["M9", 100.880, 258.531], ["M9", 100.880, 260.531], ["M9", 100.880, 262.531], ["M9", 100.880, 264.531], ["M9", 100.880, 266.531], ["M9", 100.880, 268.531], ["M9", 100.880, 270.531], ["M9", 100.880, 272.531], ["M9", 100.880, 304.531], ["M9", 100.880, 306.531], ["M9", 100.880, 308.531], ["M9", 100.880, 310.531], ["M9", 100.880, 312.531], ["M9", 100.880, 314.531], ["M9", 100.880, 316.531], ["M9", 100.880, 318.531], ["M9", 100.880, 320.531], ["M9", 100.880, 352.531], ["M9", 100.880, 354.531], ["M9", 100.880, 356.531], ["M9", 100.880, 358.531], ["M9", 100.880, 360.531], ["M9", 100.880, 362.531], ["M9", 100.880, 364.531], ["M9", 100.880, 366.531], ["M9", 100.880, 368.531], ["M9", 100.880, 400.531], ["M9", 100.880, 402.531], ["M9", 100.880, 404.531], ["M9", 100.880, 406.531], ["M9", 100.880, 408.531], ["M9", 100.880, 410.531], ["M9", 100.880, 412.531], ["M9", 100.880, 414.531], ["M9", 100.880, 416.531], ["M9", 100.880, 448.531], ["M9", 100.880, 450.531], ["M9", 100.880, 452.531], ["M9", 100.880, 454.531], ["M9", 100.880, 456.531], ["M9", 100.880, 458.531], ["M9", 100.880, 460.531], ["M9", 100.880, 462.531], ["M9", 100.880, 464.531]]
sources.VSS = [["M9", 11.880, 40.531], ["M9", 11.880, 42.531], ["M9", 11.880, 44.531], ["M9", 11.880, 46.531], ["M9", 11.880, 48.531], ["M9", 11.880, 50.531], ["M9", 11.880, 52.531], ["M9", 11.880, 54.531], ["M9", 11.880, 56.531], ["M9", 11.880, 88.531], ["M9", 11.880, 90.531], ["M9", 11.880, 92.531], ["M9", 11.880, 94.531], ["M9", 11.880, 96.531], ["M9", 11.880, 98.531], ["M9", 11.880, 100.531], ["M9", 11.880, 102.531], ["M9", 11.880, 104.531], ["M9", 11.880, 136.531], ["M9", 11.880, 138.531], ["M9", 11.880, 140.531], ["M9", 11.880, 142.531], ["M9", 11.880, 144.531], ["M9", 11.880, 146.531], ["M9", 11.880, 148.531], ["M9", 11.880, 150.531], ["M9", 11.880, 152.531], ["M9", 11.880, 184.531], ["M9", 11.880, 186.531], ["M9", 11.880, 188.531], ["M9", 11.880, 190.531], ["M9", 11.880, 192.531], ["M9", 11.880, 194.531], ["M9", 11.880, 196.531], ["M9", 11.880, 198.531], ["M9", 11.880, 200.531], ["M9", 11.880, 232.531], ["M9", 11.880, 234.531], ["M9", 11.880, 236.531], ["M9", 11.880, 238.531], ["M9", 11.880, 240.531], ["M9", 11.880, 242.531], ["M9", 11.880, 244.531], ["M9", 11.880, 246.531], ["M9", 11.880, 248.531], ["M9", 11.880, 280.531], ["M9", 11.880, 282.531], ["M9", 11.880, 284.531], ["M9", 11.880, 286.531], ["M9", 11.880, 288.531], ["M9", 11.880, 290.531], ["M9", 11.880, 292.531], ["M9", 11.880, 294.531], ["M9", 11.880, 296.531], ["M9", 11.880, 328.531], ["M9", 11.880, 330.531], ["M9", 11.880, 332.531], ["M9", 11.880, 334.531], ["M9", 11.880, 336.531], ["M9", 11.880, 338.531], ["M9", 11.880, 340.531], ["M9", 11.880, 342.531], ["M9", 11.880, 344.531], ["M9", 11.880, 376.531], ["M9", 11.880, 378.531], ["M9", 11.880, 380.531], ["M9", 11.880, 382.531], ["M9", 11.880, 384.531], ["M9", 11.880, 386.531], ["M9", 11.880, 388.531], ["M9", 11.880, 390.531], ["M9", 11.880, 392.531], ["M9", 11.880, 424.531], ["M9", 11.880, 426.531], ["M9", 11.880, 428.531], ["M9", 11.880, 430.531], ["M9", 11.880, 432.531], ["M9", 11.880, 434.531], ["M9", 11.880, 436.531], ["M9", 11.880, 438.531], ["M9", 11.880, 440.531], ["M9", 55.080, 40.531], ["M9", 55.080, 42.531], ["M9", 55.080, 44.531], ["M9", 55.080, 46.531], ["M9", 55.080, 48.531], ["M9", 55.080, 50.531], ["M9", 55.080, 52.531], ["M9", 55.080, 54.531], ["M9", 55.080, 56.531], ["M9", 55.080, 88.531], ["M9", 55.080, 90.531], ["M9", 55.080, 92.531], ["M9", 55.080, 94.531], ["M9", 55.080, 96.531], ["M9", 55.080, 98.531], ["M9", 55.080, 100.531], ["M9", 55.080, 102.531], ["M9", 55.080, 104.531], ["M9", 55.080, 136.531], ["M9", 55.080, 138.531], ["M9", 55.080, 140.531], ["M9", 55.080, 142.531], ["M9", 55.080, 144.531], ["M9", 55.080, 146.531], ["M9", 55.080, 148.531], ["M9", 55.080, 150.531], ["M9", 55.080, 152.531], ["M9", 55.080, 184.531], ["M9", 55.080, 186.531], ["M9", 55.080, 188.531], ["M9", 55.080, 190.531], ["M9", 55.080, 192.531], ["M9", 55.080, 194.531], ["M9", 55.080, 196.531], ["M9", 55.080, 198.531], ["M9", 55.080, 200.531], ["M9", 55.080, 232.531], ["M9", 55.080, 234.531], ["M9", 55.080, 236.531], ["M9", 55.080, 238.531], ["M9", 55.080, 240.531], ["M9", 55.080, 242.531], ["M9", 55.080, 244.531], ["M9", 55.080, 246.531], ["M9", 55.080, 248.531], ["M9", 55.080, 280.531], ["M9", 55.080, 282.531], ["M9", 55.080, 284.531], ["M9", 55.080, 286.531], ["M9", 55.080, 288.531], ["M9", 55.080, 290.531], ["M9", 55.080, 292.531], ["M9", 55.080, 294.531], ["M9", 55.080, 296.531], ["M9", 55.080, 328.531], ["M9", 55.080, 330.531], ["M9", 55.080, 332.531], ["M9", 55.080, 334.531], ["M9", 55.080, 336.531], ["M9", 55.080, 338.531], ["M9", 55.080, 340.531], ["M9", 55.080, 342.531], ["M9", 55.080, 344.531], ["M9", 55.080, 376.531], ["M9", 55.080, 378.531], ["M9", 55.080, 380.531], ["M9", 55.080, 382.531], ["M9", 55.080, 384.531], ["M9", 55.080, 386.531], ["M9", 55.080, 388.531], ["M9", 55.080, 390.531], ["M9", 55.080, 392.531], ["M9", 55.080, 424.531], ["M9", 55.080, 426.531], ["M9", 55.080, 428.531], ["M9", 55.080, 430.531], ["M9", 55.080, 432.531], ["M9", 55.080, 434.531], ["M9", 55.080, 436.531], ["M9", 55.080, 438.531], ["M9", 55.080, 440.531], ["M9", 98.280, 40.531], ["M9", 98.280, 42.531], ["M9", 98.280, 44.531], ["M9", 98.280, 46.531], ["M9", 98.280, 48.531], ["M9", 98.280, 50.531], ["M9", 98.280, 52.531], ["M9", 98.280, 54.531], ["M9", 98.280, 56.531], ["M9", 98.280, 88.531], ["M9", 98.280, 90.531], ["M9", 98.280, 92.531], ["M9", 98.280, 94.531], ["M9", 98.280, 96.531], ["M9", 98.280, 98.531], ["M9", 98.280, 100.531], ["M9", 98.280, 102.531], ["M9", 98.280, 104.531], ["M9", 98.280, 136.531], ["M9", 98.280, 138.531], ["M9", 98.280, 140.531], ["M9", 98.280, 142.531], ["M9", 98.280, 144.531], ["M9", 98.280, 146.531], ["M9", 98.280, 148.531], ["M9", 98.280, 150.531], ["M9", 98.280, 152.531], ["M9", 98.280, 184.531], ["M9", 98.280, 186.531], ["M9", 98.280, 188.531], ["M9", 98.280, 190.531], ["M9", 98.280, 192.531], ["M9", 98.280, 194.531], ["M9", 98.280, 196.531], ["M9", 98.280, 198.531], ["M9", 98.280, 200.531], ["M9", 98.280, 232.531], ["M9", 98.280, 234.531], ["M9", 98.280, 236.531], ["M9", 98.280, 238.531], ["M9", 98.280, 240.531], ["M9", 98.280, 242.531], ["M9", 98.280, 244.531], ["M9", 98.280, 246.531], ["M9", 98.280, 248.531], ["M9", 98.280, 280.531], ["M9", 98.280, 282.531], ["M9", 98.280, 284.531], ["M9", 98.280, 286.531], ["M9", 98.280, 288.531], ["M9", 98.280, 290.531], ["M9", 98.280, 292.531], ["M9", 98.280, 294.531], ["M9", 98.280, 296.531], ["M9", 98.280, 328.531], ["M9", 98.280, 330.531], ["M9", 98.280, 332.531], ["M9", 98.280, 334.531], ["M9", 98.280, 336.531], ["M9", 98.280, 338.531], ["M9", 98.280, 340.531], ["M9", 98.280, 342.531], ["M9", 98.280, 344.531], ["M9", 98.280, 376.531], ["M9", 98.280, 378.531], ["M9", 98.280, 380.531], ["M9", 98.280, 382.531], ["M9", 98.280, 384.531], ["M9", 98.280, 386.531], ["M9", 98.280, 388.531], ["M9", 98.280, 390.531], ["M9", 98.280, 392.531], ["M9", 98.280, 424.531], ["M9", 98.280, 426.531], ["M9", 98.280, 428.531], ["M9", 98.280, 430.531], ["M9", 98.280, 432.531], ["M9", 98.280, 434.531], ["M9", 98.280, 436.531], ["M9", 98.280, 438.531], ["M9", 98.280, 440.531]]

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
report = "build/cfo_tile/signoff/report.json"

# scan chains exist only in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL ties scan_out low; flops are swapped after the floorplan and stitched by location after global placement"
