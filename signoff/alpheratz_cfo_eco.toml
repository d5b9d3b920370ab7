# alpheratz_cfo_eco: sign-off configuration of the macro after the metal-only ECO of release 1.3
include = "signoff/alpheratz_cfo.limits.toml"
design = "designs/alpheratz_cfo_eco.json"

# synth is the patched RTL synthesized again with the base's settings and
# cells. The patch itself comes from the synthesis in the spare kinds only,
# against which equiv left 352 multiplier registers undecided.
[files]
synth = "build/alpheratz_cfo_eco/synth_full/alpheratz_cfo.v"
def = "build/alpheratz_cfo_eco/final.def"
gds = "build/alpheratz_cfo_eco/final.gds"

# The ECO starts from the routed base and changes metal only. Its new wires
# stay on M2 to M5 and reach the pins by new VIA12s, and the old wires of
# its nets come off M2 to M7, so the masks from V7 up are kept
# (make eco-layers).
[frozen]
start = "build/alpheratz_cfo/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]

# Supply through bumps of about 16 um on the crossings of M9 and M8 straps,
# a checkerboard of the two rails with each rail's bumps 43.2 um apart
# (cd flow && python3 top_feeds.py ../build/alpheratz_cfo/final.def).
[power]
sources.VDD = [["M9", 9.080, 0.540], ["M9", 9.080, 2.540], ["M9", 9.080, 4.540], ["M9", 9.080, 6.540], ["M9", 9.080, 8.540], ["M9", 9.080, 10.540], ["M9", 9.080, 12.540], ["M9", 9.080, 14.540], ["M9", 9.080, 16.540], ["M9", 9.080, 43.740], ["M9", 9.080, 45.740], ["M9", 9.080, 47.740], ["M9", 9.080, 49.740], ["M9", 9.080, 51.740], ["M9", 9.080, 53.740], ["M9", 9.080, 55.740], ["M9", 9.080, 57.740], ["M9", 9.080, 59.740], ["M9", 9.080, 86.940], ["M9", 9.080, 88.940], ["M9", 9.080, 90.940], ["M9", 9.080, 92.940], ["M9", 9.080, 94.940], ["M9", 9.080, 96.940], ["M9", 9.080, 98.940], ["M9", 9.080, 100.940], ["M9", 9.080, 102.940], ["M9", 9.080, 130.140], ["M9", 9.080, 132.140], ["M9", 9.080, 134.140], ["M9", 9.080, 136.140], ["M9", 9.080, 138.140], ["M9", 9.080, 140.140], ["M9", 9.080, 142.140], ["M9", 9.080, 144.140], ["M9", 9.080, 146.140], ["M9", 9.080, 173.340], ["M9", 9.080, 175.340], ["M9", 9.080, 177.340], ["M9", 9.080, 179.340], ["M9", 9.080, 181.340], ["M9", 9.080, 183.340], ["M9", 9.080, 185.340], ["M9", 9.080, 187.340], ["M9", 9.080, 189.340], ["M9", 9.080, 216.540], ["M9", 9.080, 218.540], ["M9", 9.080, 220.540], ["M9", 9.080, 222.540], ["M9", 9.080, 224.540], ["M9", 9.080, 226.540], ["M9", 9.080, 228.540], ["M9", 9.080, 230.540], ["M9", 9.080, 232.540], ["M9", 9.080, 259.740], ["M9", 9.080, 261.740], ["M9", 9.080, 263.740], ["M9", 9.080, 265.740], ["M9", 9.080, 267.740], ["M9", 9.080, 269.740], ["M9", 9.080, 271.740], ["M9", 9.080, 273.740], ["M9", 9.080, 275.740], ["M9", 9.080, 302.940], ["M9", 9.080, 304.940], ["M9", 9.080, 306.940], ["M9", 9.080, 308.940], ["M9", 9.080, 310.940], ["M9", 9.080, 312.940], ["M9", 9.080, 314.940], ["M9", 9.080, 316.940], ["M9", 9.080, 318.940], ["M9", 9.080, 346.140], ["M9", 9.080, 348.140], ["M9", 9.080, 350.140], ["M9", 9.080, 352.140], ["M9", 9.080, 354.140], ["M9", 9.080, 356.140], ["M9", 9.080, 358.140], ["M9", 9.080, 360.140], ["M9", 9.080, 362.140], ["M9", 9.080, 389.340], ["M9", 9.080, 391.340], ["M9", 9.080, 393.340], ["M9", 9.080, 395.340], ["M9", 9.080, 397.340], ["M9", 9.080, 399.340], ["M9", 9.080, 401.340], ["M9", 9.080, 403.340], ["M9", 9.080, 405.340], ["M9", 9.080, 432.540], ["M9", 9.080, 434.540], ["M9", 9.080, 436.540], ["M9", 9.080, 438.540], ["M9", 9.080, 440.540], ["M9", 9.080, 442.540], ["M9", 9.080, 444.540], ["M9", 9.080, 446.540], ["M9", 9.080, 448.540], ["M9", 30.680, 22.140], ["M9", 30.680, 24.140], ["M9", 30.680, 26.140], ["M9", 30.680, 28.140], ["M9", 30.680, 30.140], ["M9", 30.680, 32.140], ["M9", 30.680, 34.140], ["M9", 30.680, 36.140], ["M9", 30.680, 38.140], ["M9", 30.680, 65.340], ["M9", 30.680, 67.340], ["M9", 30.680, 69.340], ["M9", 30.680, 71.340], ["M9", 30.680, 73.340], ["M9", 30.680, 75.340], ["M9", 30.680, 77.340], ["M9", 30.680, 79.340], ["M9", 30.680, 81.340], ["M9", 30.680, 108.540], ["M9", 30.680, 110.540], ["M9", 30.680, 112.540], ["M9", 30.680, 114.540], ["M9", 30.680, 116.540], ["M9", 30.680, 118.540], ["M9", 30.680, 120.540], ["M9", 30.680, 122.540], ["M9", 30.680, 124.540], ["M9", 30.680, 151.740], ["M9", 30.680, 153.740], ["M9", 30.680, 155.740], ["M9", 30.680, 157.740], ["M9", 30.680, 159.740], ["M9", 30.680, 161.740], ["M9", 30.680, 163.740], ["M9", 30.680, 165.740], ["M9", 30.680, 167.740], ["M9", 30.680, 194.940], ["M9", 30.680, 196.940], ["M9", 30.680, 198.940], ["M9", 30.680, 200.940], ["M9", 30.680, 202.940], ["M9", 30.680, 204.940], ["M9", 30.680, 206.940], ["M9", 30.680, 208.940], ["M9", 30.680, 210.940], ["M9", 30.680, 238.140], ["M9", 30.680, 240.140], ["M9", 30.680, 242.140], ["M9", 30.680, 244.140], ["M9", 30.680, 246.140], ["M9", 30.680, 248.140], ["M9", 30.680, 250.140], ["M9", 30.680, 252.140], ["M9", 30.680, 254.140], ["M9", 30.680, 281.340], ["M9", 30.680, 283.340], ["M9", 30.680, 285.340], ["M9", 30.680, 287.340], ["M9", 30.680, 289.340], ["M9", 30.680, 291.340], ["M9", 30.680, 293.340], ["M9", 30.680, 295.340], ["M9", 30.680, 297.340], ["M9", 30.680, 324.540], ["M9", 30.680, 326.540], ["M9", 30.680, 328.540], ["M9", 30.680, 330.540], ["M9", 30.680, 332.540], ["M9", 30.680, 334.540], ["M9", 30.680, 336.540], ["M9", 30.680, 338.540], ["M9", 30.680, 340.540], ["M9", 30.680, 367.740], ["M9", 30.680, 369.740], ["M9", 30.680, 371.740], ["M9", 30.680, 373.740], ["M9", 30.680, 375.740], ["M9", 30.680, 377.740], ["M9", 30.680, 379.740], ["M9", 30.680, 381.740], ["M9", 30.680, 383.740], ["M9", 30.680, 410.940], ["M9", 30.680, 412.940], ["M9", 30.680, 414.940], ["M9", 30.680, 416.940], ["M9", 30.680, 418.940], ["M9", 30.680, 420.940], ["M9", 30.680, 422.940], ["M9", 30.680, 424.940], ["M9", 30.680, 426.940], ["M9", 30.680, 454.140], ["M9", 30.680, 456.140], ["M9", 30.680, 458.140], ["M9", 30.680, 460.140], ["M9", 30.680, 462.140], ["M9", 30.680, 464.140], ["M9", 30.680, 466.140], ["M9", 30.680, 468.140], ["M9", 30.680, 470.140], ["M9", 52.280, 0.540], ["M9", 52.280, 2.540], ["M9", 52.280, 4.540], ["M9", 52.280, 6.540], ["M9", 52.280, 8.540], ["M9", 52.280, 10.540], ["M9", 52.280, 12.540], ["M9", 52.280, 14.540], ["M9", 52.280, 16.540], ["M9", 52.280, 43.740], ["M9", 52.280, 45.740], ["M9", 52.280, 47.740], ["M9", 52.280, 49.740], ["M9", 52.280, 51.740], ["M9", 52.280, 53.740], ["M9", 52.280, 55.740], ["M9", 52.280, 57.740], ["M9", 52.280, 59.740], ["M9", 52.280, 86.940], ["M9", 52.280, 88.940], ["M9", 52.280, 90.940], ["M9", 52.280, 92.940], ["M9", 52.280, 94.940], ["M9", 52.280, 96.940], ["M9", 52.280, 98.940], ["M9", 52.280, 100.940], ["M9", 52.280, 102.940], ["M9", 52.280, 130.140], ["M9", 52.280, 132.140], ["M9", 52.280, 134.140], ["M9", 52.280, 136.140], ["M9", 52.280, 138.140], ["M9", 52.280, 140.140], ["M9", 52.280, 142.140], ["M9", 52.280, 144.140], ["M9", 52.280, 146.140], ["M9", 52.280, 173.340], ["M9", 52.280, 175.340], ["M9", 52.280, 177.340], ["M9", 52.280, 179.340], ["M9", 52.280, 181.340], ["M9", 52.280, 183.340], ["M9", 52.280, 185.340], ["M9", 52.280, 187.340], ["M9", 52.280, 189.340], ["M9", 52.280, 216.540], ["M9", 52.280, 218.540], ["M9", 52.280, 220.540], ["M9", 52.280, 222.540], ["M9", 52.280, 224.540], ["M9", 52.280, 226.540], ["M9", 52.280, 228.540], ["M9", 52.280, 230.540], ["M9", 52.280, 232.540], ["M9", 52.280, 259.740], ["M9", 52.280, 261.740], ["M9", 52.280, 263.740], ["M9", 52.280, 265.740], ["M9", 52.280, 267.740], ["M9", 52.280, 269.740], ["M9", 52.280, 271.740], ["M9", 52.280, 273.740], ["M9", 52.280, 275.740], ["M9", 52.280, 302.940], ["M9", 52.280, 304.940], ["M9", 52.280, 306.940], ["M9", 52.280, 308.940], ["M9", 52.280, 310.940], ["M9", 52.280, 312.940], ["M9", 52.280, 314.940], ["M9", 52.280, 316.940], ["M9", 52.280, 318.940], ["M9", 52.280, 346.140], ["M9", 52.280, 348.140], ["M9", 52.280, 350.140], ["M9", 52.280, 352.140], ["M9", 52.280, 354.140], ["M9", 52.280, 356.140], ["M9", 52.280, 358.140], ["M9", 52.280, 360.140], ["M9", 52.280, 362.140], ["M9", 52.280, 389.340], ["M9", 52.280, 391.340], ["M9", 52.280, 393.340], ["M9", 52.280, 395.340], ["M9", 52.280, 397.340], ["M9", 52.280, 399.340], ["M9", 52.280, 401.340], ["M9", 52.280, 403.340], ["M9", 52.280, 405.340], ["M9", 52.280, 432.540], ["M9", 52.280, 434.540], ["M9", 52.280, 436.540], ["M9", 52.280, 438.540], ["M9", 52.280, 440.540], ["M9", 52.280, 442.540], ["M9", 52.280, 444.540], ["M9", 52.280, 446.540], ["M9", 52.280, 448.540], ["M9", 73.880, 22.140], ["M9", 73.880, 24.140], ["M9", 73.880, 26.140], ["M9", 73.880, 28.140], ["M9", 73.880, 30.140], ["M9", 73.880, 32.140], ["M9", 73.880, 34.140], ["M9", 73.880, 36.140], ["M9", 73.880, 38.140], ["M9", 73.880, 65.340], ["M9", 73.880, 67.340], ["M9", 73.880, 69.340], ["M9", 73.880, 71.340], ["M9", 73.880, 73.340], ["M9", 73.880, 75.340], ["M9", 73.880, 77.340], ["M9", 73.880, 79.340], ["M9", 73.880, 81.340], ["M9", 73.880, 108.540], ["M9", 73.880, 110.540], ["M9", 73.880, 112.540], ["M9", 73.880, 114.540], ["M9", 73.880, 116.540], ["M9", 73.880, 118.540], ["M9", 73.880, 120.540], ["M9", 73.880, 122.540], ["M9", 73.880, 124.540], ["M9", 73.880, 151.740], ["M9", 73.880, 153.740], ["M9", 73.880, 155.740], ["M9", 73.880, 157.740], ["M9", 73.880, 159.740], ["M9", 73.880, 161.740], ["M9", 73.880, 163.740], ["M9", 73.880, 165.740], ["M9", 73.880, 167.740], ["M9", 73.880, 194.940], ["M9", 73.880, 196.940], ["M9", 73.880, 198.940], ["M9", 73.880, 200.940], ["M9", 73.880, 202.940], ["M9", 73.880, 204.940], ["M9", 73.880, 206.940], ["M9", 73.880, 208.940], ["M9", 73.880, 210.940], ["M9", 73.880, 238.140], ["M9", 73.880, 240.140], ["M9", 73.880, 242.140], ["M9", 73.880, 244.140], ["M9", 73.880, 246.140], ["M9", 73.880, 248.140], ["M9", 73.880, 250.140], ["M9", 73.880, 252.140], ["M9", 73.880, 254.140], ["M9", 73.880, 281.340], ["M9", 73.880, 283.340], ["M9", 73.880, 285.340], ["M9", 73.880, 287.340], ["M9", 73.880, 289.340], ["M9", 73.880, 291.340], ["M9", 73.880, 293.340], ["M9", 73.880, 295.340], ["M9", 73.880, 297.340], ["M9", 73.880, 324.540], ["M9", 73.880, 326.540], ["M9", 73.880, 328.540], ["M9", 73.880, 330.540], ["M9", 73.880, 332.540], ["M9", 73.880, 334.540], ["M9", 73.880, 336.540], ["M9", 73.880, 338.540], ["M9", 73.880, 340.540], ["M9", 73.880, 367.740], ["M9", 73.880, 369.740], ["M9", 73.880, 371.740], ["M9", 73.880, 373.740], ["M9", 73.880, 375.740], ["M9", 73.880, 377.740], ["M9", 73.880, 379.740], ["M9", 73.880, 381.740], ["M9", 73.880, 383.740], ["M9", 73.880, 410.940], ["M9", 73.880, 412.940], ["M9", 73.880, 414.940], ["M9", 73.880, 416.940], ["M9", 73.880, 418.940], ["M9", 73.880, 420.940], ["M9", 73.880, 422.940], ["M9", 73.880, 424.940], ["M9", 73.880, 426.940], ["M9", 73.880, 454.140], ["M9", 73.880, 456.140], ["M9", 73.880, 458.140], ["M9", 73.880, 460.140], ["M9", 73.880, 462.140], ["M9", 73.880, 464.140], ["M9", 73.880, 466.140], ["M9", 73.880, 468.140], ["M9", 73.880, 470.140], ["M9", 95.480, 0.540], ["M9", 95.480, 2.540], ["M9", 95.480, 4.540], ["M9", 95.480, 6.540], ["M9", 95.480, 8.540], ["M9", 95.480, 10.540], ["M9", 95.480, 12.540], ["M9", 95.480, 14.540], ["M9", 95.480, 16.540], ["M9", 95.480, 43.740], ["M9", 95.480, 45.740], ["M9", 95.480, 47.740], ["M9", 95.480, 49.740], ["M9", 95.480, 51.740], ["M9", 95.480, 53.740], ["M9", 95.480, 55.740], ["M9", 95.480, 57.740], ["M9", 95.480, 59.740], ["M9", 95.480, 86.940], ["M9", 95.480, 88.940], ["M9", 95.480, 90.940], ["M9", 95.480, 92.940], ["M9", 95.480, 94.940], ["M9", 95.480, 96.940], ["M9", 95.480, 98.940], ["M9", 95.480, 100.940], ["M9", 95.480, 102.940], ["M9", 95.480, 130.140], ["M9", 95.480, 132.140], ["M9", 95.480, 134.140], ["M9", 95.480, 136.140], ["M9", 95.480, 138.140], ["M9", 95.480, 140.140], ["M9", 95.480, 142.140], ["M9", 95.480, 144.140], ["M9", 95.480, 146.140], ["M9", 95.480, 173.340], ["M9", 95.480, 175.340], ["M9", 95.480, 177.340], ["M9", 95.480, 179.340], ["M9", 95.480, 181.340], ["M9", 95.480, 183.340], ["M9", 95.480, 185.340], ["M9", 95.480, 187.340], ["M9", 95.480, 189.340], ["M9", 95.480, 216.540], ["M9", 95.480, 218.540], ["M9", 95.480, 220.540], ["M9", 95.480, 222.540], ["M9", 95.480, 224.540], ["M9", 95.480, 226.540], ["M9", 95.480, 228.540], ["M9", 95.480, 230.540], ["M9", 95.480, 232.540], ["M9", 95.480, 259.740], ["M9", 95.480, 261.740], ["M9", 95.480, 263.740], ["M9", 95.480, 265.740], ["M9", 95.480, 267.740], ["M9", 95.480, 269.740], ["M9", 95.480, 271.740], ["M9", 95.480, 273.740], ["M9", 95.480, 275.740], ["M9", 95.480, 302.940], ["M9", 95.480, 304.940], ["M9", 95.480, 306.940], ["M9", 95.480, 308.940], ["M9", 95.480, 310.940], ["M9", 95.480, 312.940], ["M9", 95.480, 314.940], ["M9", 95.480, 316.940], ["M9", 95.480, 318.940], ["M9", 95.480, 346.140], ["M9", 95.480, 348.140], ["M9", 95.480, 350.140], ["M9", 95.480, 352.140], ["M9", 95.480, 354.140], ["M9", 95.480, 356.140], ["M9", 95.480, 358.140], ["M9", 95.480, 360.140], ["M9", 95.480, 362.140], ["M9", 95.480, 389.340], ["M9", 95.480, 391.340], ["M9", 95.480, 393.340], ["M9", 95.480, 395.340], ["M9", 95.480, 397.340], ["M9", 95.480, 399.340], ["M9", 95.480, 401.340], ["M9", 95.480, 403.340], ["M9", 95.480, 405.340], ["M9", 95.480, 432.540], ["M9", 95.480, 434.540], ["M9", 95.480, 436.540], ["M9", 95.480, 438.540], ["M9", 95.480, 440.540], ["M9", 95.480, 442.540], ["M9", 95.480, 444.540], ["M9", 95.480, 446.540], ["M9", 95.480, 448.540], ["M9", 117.080, 22.140], ["M9", 117.080, 24.140], ["M9", 117.080, 26.140], ["M9", 117.080, 28.140], ["M9", 117.080, 30.140], ["M9", 117.080, 32.140], ["M9", 117.080, 34.140], ["M9", 117.080, 36.140], ["M9", 117.080, 38.140], ["M9", 117.080, 65.340], ["M9", 117.080, 67.340], ["M9", 117.080, 69.340], ["M9", 117.080, 71.340], ["M9", 117.080, 73.340], ["M9", 117.080, 75.340], ["M9", 117.080, 77.340], ["M9", 117.080, 79.340], ["M9", 117.080, 81.340], ["M9", 117.080, 108.540], ["M9", 117.080, 110.540], ["M9", 117.080, 112.540], ["M9", 117.080, 114.540], ["M9", 117.080, 116.540], ["M9", 117.080, 118.540], ["M9", 117.080, 120.540], ["M9", 117.080, 122.540], ["M9", 117.080, 124.540], ["M9", 117.080, 151.740], ["M9", 117.080, 153.740], ["M9", 117.080, 155.740], ["M9", 117.080, 157.740], ["M9", 117.080, 159.740], ["M9", 117.080, 161.740], ["M9", 117.080, 163.740], ["M9", 117.080, 165.740], ["M9", 117.080, 167.740], ["M9", 117.080, 194.940], ["M9", 117.080, 196.940], ["M9", 117.080, 198.940], ["M9", 117.080, 200.940], ["M9", 117.080, 202.940], ["M9", 117.080, 204.940], ["M9", 117.080, 206.940], ["M9", 117.080, 208.940], ["M9", 117.080, 210.940], ["M9", 117.080, 238.140], ["M9", 117.080, 240.140], ["M9", 117.080, 242.140], ["M9", 117.080, 244.140], ["M9", 117.080, 246.140], ["M9", 117.080, 248.140], ["M9", 117.080, 250.140], ["M9", 117.080, 252.140], ["M9", 117.080, 254.140], ["M9", 117.080, 281.340], ["M9", 117.080, 283.340], ["M9", 117.080, 285.340], ["M9", 117.080, 287.340], ["M9", 117.080, 289.340], ["M9", 117.080, 291.340], ["M9", 117.080, 293.340], ["M9", 117.080, 295.340], ["M9", 117.080, 297.340], ["M9", 117.080, 324.540], ["M9", 117.080, 326.540], ["M9", 117.080, 328.540], ["M9", 117.080, 330.540], ["M9", 117.080, 332.540], ["M9", 117.080, 334.540], ["M9", 117.080, 336.540], ["M9", 117.080, 338.540], ["M9", 117.080, 340.540], ["M9", 117.080, 367.740], ["M9", 117.080, 369.740], ["M9", 117.080, 371.740], ["M9", 117.080, 373.740], ["M9", 117.080, 375.740], ["M9", 117.080, 377.740], ["M9", 117.080, 379.740], ["M9", 117.080, 381.740], ["M9", 117.080, 383.740], ["M9", 117.080, 410.940], ["M9", 117.080, 412.940], ["M9", 117.080, 414.940], ["M9", 117.080, 416.940], ["M9", 117.080, 418.940], ["M9", 117.080, 420.940], ["M9", 117.080, 422.940], ["M9", 117.080, 424.940], ["M9", 117.080, 426.940], ["M9", 117.080, 454.140], ["M9", 117.080, 456.140], ["M9", 117.080, 458.140], ["M9", 117.080, 460.140], ["M9", 117.080, 462.140], ["M9", 117.080, 464.140], ["M9", 117.080, 466.140], ["M9", 117.080, 468.140], ["M9", 117.080, 470.140]]
sources.VSS = [["M9", 6.480, 19.540], ["M9", 6.480, 21.540], ["M9", 6.480, 23.540], ["M9", 6.480, 25.540], ["M9", 6.480, 27.540], ["M9", 6.480, 29.540], ["M9", 6.480, 31.540], ["M9", 6.480, 33.540], ["M9", 6.480, 35.540], ["M9", 6.480, 62.740], ["M9", 6.480, 64.740], ["M9", 6.480, 66.740], ["M9", 6.480, 68.740], ["M9", 6.480, 70.740], ["M9", 6.480, 72.740], ["M9", 6.480, 74.740], ["M9", 6.480, 76.740], ["M9", 6.480, 78.740], ["M9", 6.480, 105.940], ["M9", 6.480, 107.940], ["M9", 6.480, 109.940], ["M9", 6.480, 111.940], ["M9", 6.480, 113.940], ["M9", 6.480, 115.940], ["M9", 6.480, 117.940], ["M9", 6.480, 119.940], ["M9", 6.480, 121.940], ["M9", 6.480, 149.140], ["M9", 6.480, 151.140], ["M9", 6.480, 153.140], ["M9", 6.480, 155.140], ["M9", 6.480, 157.140], ["M9", 6.480, 159.140], ["M9", 6.480, 161.140], ["M9", 6.480, 163.140], ["M9", 6.480, 165.140], ["M9", 6.480, 192.340], ["M9", 6.480, 194.340], ["M9", 6.480, 196.340], ["M9", 6.480, 198.340], ["M9", 6.480, 200.340], ["M9", 6.480, 202.340], ["M9", 6.480, 204.340], ["M9", 6.480, 206.340], ["M9", 6.480, 208.340], ["M9", 6.480, 235.540], ["M9", 6.480, 237.540], ["M9", 6.480, 239.540], ["M9", 6.480, 241.540], ["M9", 6.480, 243.540], ["M9", 6.480, 245.540], ["M9", 6.480, 247.540], ["M9", 6.480, 249.540], ["M9", 6.480, 251.540], ["M9", 6.480, 278.740], ["M9", 6.480, 280.740], ["M9", 6.480, 282.740], ["M9", 6.480, 284.740], ["M9", 6.480, 286.740], ["M9", 6.480, 288.740], ["M9", 6.480, 290.740], ["M9", 6.480, 292.740], ["M9", 6.480, 294.740], ["M9", 6.480, 321.940], ["M9", 6.480, 323.940], ["M9", 6.480, 325.940], ["M9", 6.480, 327.940], ["M9", 6.480, 329.940], ["M9", 6.480, 331.940], ["M9", 6.480, 333.940], ["M9", 6.480, 335.940], ["M9", 6.480, 337.940], ["M9", 6.480, 365.140], ["M9", 6.480, 367.140], ["M9", 6.480, 369.140], ["M9", 6.480, 371.140], ["M9", 6.480, 373.140], ["M9", 6.480, 375.140], ["M9", 6.480, 377.140], ["M9", 6.480, 379.140], ["M9", 6.480, 381.140], ["M9", 6.480, 408.340], ["M9", 6.480, 410.340], ["M9", 6.480, 412.340], ["M9", 6.480, 414.340], ["M9", 6.480, 416.340], ["M9", 6.480, 418.340], ["M9", 6.480, 420.340], ["M9", 6.480, 422.340], ["M9", 6.480, 424.340], ["M9", 6.480, 451.540], ["M9", 6.480, 453.540], ["M9", 6.480, 455.540], ["M9", 6.480, 457.540], ["M9", 6.480, 459.540], ["M9", 6.480, 461.540], ["M9", 6.480, 463.540], ["M9", 6.480, 465.540], ["M9", 6.480, 467.540], ["M9", 28.080, 1.940], ["M9", 28.080, 3.940], ["M9", 28.080, 5.940], ["M9", 28.080, 7.940], ["M9", 28.080, 9.940], ["M9", 28.080, 11.940], ["M9", 28.080, 13.940], ["M9", 28.080, 41.140], ["M9", 28.080, 43.140], ["M9", 28.080, 45.140], ["M9", 28.080, 47.140], ["M9", 28.080, 49.140], ["M9", 28.080, 51.140], ["M9", 28.080, 53.140], ["M9", 28.080, 55.140], ["M9", 28.080, 57.140], ["M9", 28.080, 84.340], ["M9", 28.080, 86.340], ["M9", 28.080, 88.340], ["M9", 28.080, 90.340], ["M9", 28.080, 92.340], ["M9", 28.080, 94.340], ["M9", 28.080, 96.340], ["M9", 28.080, 98.340], ["M9", 28.080, 100.340], ["M9", 28.080, 127.540], ["M9", 28.080, 129.540], ["M9", 28.080, 131.540], ["M9", 28.080, 133.540], ["M9", 28.080, 135.540], ["M9", 28.080, 137.540], ["M9", 28.080, 139.540], ["M9", 28.080, 141.540], ["M9", 28.080, 143.540], ["M9", 28.080, 170.740], ["M9", 28.080, 172.740], ["M9", 28.080, 174.740], ["M9", 28.080, 176.740], ["M9", 28.080, 178.740], ["M9", 28.080, 180.740], ["M9", 28.080, 182.740], ["M9", 28.080, 184.740], ["M9", 28.080, 186.740], ["M9", 28.080, 213.940], ["M9", 28.080, 215.940], ["M9", 28.080, 217.940], ["M9", 28.080, 219.940], ["M9", 28.080, 221.940], ["M9", 28.080, 223.940], ["M9", 28.080, 225.940], ["M9", 28.080, 227.940], ["M9", 28.080, 229.940], ["M9", 28.080, 257.140], ["M9", 28.080, 259.140], ["M9", 28.080, 261.140], ["M9", 28.080, 263.140], ["M9", 28.080, 265.140], ["M9", 28.080, 267.140], ["M9", 28.080, 269.140], ["M9", 28.080, 271.140], ["M9", 28.080, 273.140], ["M9", 28.080, 300.340], ["M9", 28.080, 302.340], ["M9", 28.080, 304.340], ["M9", 28.080, 306.340], ["M9", 28.080, 308.340], ["M9", 28.080, 310.340], ["M9", 28.080, 312.340], ["M9", 28.080, 314.340], ["M9", 28.080, 316.340], ["M9", 28.080, 343.540], ["M9", 28.080, 345.540], ["M9", 28.080, 347.540], ["M9", 28.080, 349.540], ["M9", 28.080, 351.540], ["M9", 28.080, 353.540], ["M9", 28.080, 355.540], ["M9", 28.080, 357.540], ["M9", 28.080, 359.540], ["M9", 28.080, 386.740], ["M9", 28.080, 388.740], ["M9", 28.080, 390.740], ["M9", 28.080, 392.740], ["M9", 28.080, 394.740], ["M9", 28.080, 396.740], ["M9", 28.080, 398.740], ["M9", 28.080, 400.740], ["M9", 28.080, 402.740], ["M9", 28.080, 429.940], ["M9", 28.080, 431.940], ["M9", 28.080, 433.940], ["M9", 28.080, 435.940], ["M9", 28.080, 437.940], ["M9", 28.080, 439.940], ["M9", 28.080, 441.940], ["M9", 28.080, 443.940], ["M9", 28.080, 445.940], ["M9", 49.680, 19.540], ["M9", 49.680, 21.540], ["M9", 49.680, 23.540], ["M9", 49.680, 25.540], ["M9", 49.680, 27.540], ["M9", 49.680, 29.540], ["M9", 49.680, 31.540], ["M9", 49.680, 33.540], ["M9", 49.680, 35.540], ["M9", 49.680, 62.740], ["M9", 49.680, 64.740], ["M9", 49.680, 66.740], ["M9", 49.680, 68.740], ["M9", 49.680, 70.740], ["M9", 49.680, 72.740], ["M9", 49.680, 74.740], ["M9", 49.680, 76.740], ["M9", 49.680, 78.740], ["M9", 49.680, 105.940], ["M9", 49.680, 107.940], ["M9", 49.680, 109.940], ["M9", 49.680, 111.940], ["M9", 49.680, 113.940], ["M9", 49.680, 115.940], ["M9", 49.680, 117.940], ["M9", 49.680, 119.940], ["M9", 49.680, 121.940], ["M9", 49.680, 149.140], ["M9", 49.680, 151.140], ["M9", 49.680, 153.140], ["M9", 49.680, 155.140], ["M9", 49.680, 157.140], ["M9", 49.680, 159.140], ["M9", 49.680, 161.140], ["M9", 49.680, 163.140], ["M9", 49.680, 165.140], ["M9", 49.680, 192.340], ["M9", 49.680, 194.340], ["M9", 49.680, 196.340], ["M9", 49.680, 198.340], ["M9", 49.680, 200.340], ["M9", 49.680, 202.340], ["M9", 49.680, 204.340], ["M9", 49.680, 206.340], ["M9", 49.680, 208.340], ["M9", 49.680, 235.540], ["M9", 49.680, 237.540], ["M9", 49.680, 239.540], ["M9", 49.680, 241.540], ["M9", 49.680, 243.540], ["M9", 49.680, 245.540], ["M9", 49.680, 247.540], ["M9", 49.680, 249.540], ["M9", 49.680, 251.540], ["M9", 49.680, 278.740], ["M9", 49.680, 280.740], ["M9", 49.680, 282.740], ["M9", 49.680, 284.740], ["M9", 49.680, 286.740], ["M9", 49.680, 288.740], ["M9", 49.680, 290.740], ["M9", 49.680, 292.740], ["M9", 49.680, 294.740], ["M9", 49.680, 321.940], ["M9", 49.680, 323.940], ["M9", 49.680, 325.940], ["M9", 49.680, 327.940], ["M9", 49.680, 329.940], ["M9", 49.680, 331.940], ["M9", 49.680, 333.940], ["M9", 49.680, 335.940], ["M9", 49.680, 337.940], ["M9", 49.680, 365.140], ["M9", 49.680, 367.140], ["M9", 49.680, 369.140], ["M9", 49.680, 371.140], ["M9", 49.680, 373.140], ["M9", 49.680, 375.140], ["M9", 49.680, 377.140], ["M9", 49.680, 379.140], ["M9", 49.680, 381.140], ["M9", 49.680, 408.340], ["M9", 49.680, 410.340], ["M9", 49.680, 412.340], ["M9", 49.680, 414.340], ["M9", 49.680, 416.340], ["M9", 49.680, 418.340], ["M9", 49.680, 420.340], ["M9", 49.680, 422.340], ["M9", 49.680, 424.340], ["M9", 49.680, 451.540], ["M9", 49.680, 453.540], ["M9", 49.680, 455.540], ["M9", 49.680, 457.540], ["M9", 49.680, 459.540], ["M9", 49.680, 461.540], ["M9", 49.680, 463.540], ["M9", 49.680, 465.540], ["M9", 49.680, 467.540], ["M9", 71.280, 1.940], ["M9", 71.280, 3.940], ["M9", 71.280, 5.940], ["M9", 71.280, 7.940], ["M9", 71.280, 9.940], ["M9", 71.280, 11.940], ["M9", 71.280, 13.940], ["M9", 71.280, 41.140], ["M9", 71.280, 43.140], ["M9", 71.280, 45.140], ["M9", 71.280, 47.140], ["M9", 71.280, 49.140], ["M9", 71.280, 51.140], ["M9", 71.280, 53.140], ["M9", 71.280, 55.140], ["M9", 71.280, 57.140], ["M9", 71.280, 84.340], ["M9", 71.280, 86.340], ["M9", 71.280, 88.340], ["M9", 71.280, 90.340], ["M9", 71.280, 92.340], ["M9", 71.280, 94.340], ["M9", 71.280, 96.340], ["M9", 71.280, 98.340], ["M9", 71.280, 100.340], ["M9", 71.280, 127.540], ["M9", 71.280, 129.540], ["M9", 71.280, 131.540], ["M9", 71.280, 133.540], ["M9", 71.280, 135.540], ["M9", 71.280, 137.540], ["M9", 71.280, 139.540], ["M9", 71.280, 141.540], ["M9", 71.280, 143.540], ["M9", 71.280, 170.740], ["M9", 71.280, 172.740], ["M9", 71.280, 174.740], ["M9", 71.280, 176.740], ["M9", 71.280, 178.740], ["M9", 71.280, 180.740], ["M9", 71.280, 182.740], ["M9", 71.280, 184.740], ["M9", 71.280, 186.740], ["M9", 71.280, 213.940], ["M9", 71.280, 215.940], ["M9", 71.280, 217.940], ["M9", 71.280, 219.940], ["M9", 71.280, 221.940], ["M9", 71.280, 223.940], ["M9", 71.280, 225.940], ["M9", 71.280, 227.940], ["M9", 71.280, 229.940], ["M9", 71.280, 257.140], ["M9", 71.280, 259.140], ["M9", 71.280, 261.140], ["M9", 71.280, 263.140], ["M9", 71.280, 265.140], ["M9", 71.280, 267.140], ["M9", 71.280, 269.140], ["M9", 71.280, 271.140], ["M9", 71.280, 273.140], ["M9", 71.280, 300.340], ["M9", 71.280, 302.340], ["M9", 71.280, 304.340], ["M9", 71.280, 306.340], ["M9", 71.280, 308.340], ["M9", 71.280, 310.340], ["M9", 71.280, 312.340], ["M9", 71.280, 314.340], ["M9", 71.280, 316.340], ["M9", 71.280, 343.540], ["M9", 71.280, 345.540], ["M9", 71.280, 347.540], ["M9", 71.280, 349.540], ["M9", 71.280, 351.540], ["M9", 71.280, 353.540], ["M9", 71.280, 355.540], ["M9", 71.280, 357.540], ["M9", 71.280, 359.540], ["M9", 71.280, 386.740], ["M9", 71.280, 388.740], ["M9", 71.280, 390.740], ["M9", 71.280, 392.740], ["M9", 71.280, 394.740], ["M9", 71.280, 396.740], ["M9", 71.280, 398.740], ["M9", 71.280, 400.740], ["M9", 71.280, 402.740], ["M9", 71.280, 429.940], ["M9", 71.280, 431.940], ["M9", 71.280, 433.940], ["M9", 71.280, 435.940], ["M9", 71.280, 437.940], ["M9", 71.280, 439.940], ["M9", 71.280, 441.940], ["M9", 71.280, 443.940], ["M9", 71.280, 445.940], ["M9", 92.880, 19.540], ["M9", 92.880, 21.540], ["M9", 92.880, 23.540], ["M9", 92.880, 25.540], ["M9", 92.880, 27.540], ["M9", 92.880, 29.540], ["M9", 92.880, 31.540], ["M9", 92.880, 33.540], ["M9", 92.880, 35.540], ["M9", 92.880, 62.740], ["M9", 92.880, 64.740], ["M9", 92.880, 66.740], ["M9", 92.880, 68.740], ["M9", 92.880, 70.740], ["M9", 92.880, 72.740], ["M9", 92.880, 74.740], ["M9", 92.880, 76.740], ["M9", 92.880, 78.740], ["M9", 92.880, 105.940], ["M9", 92.880, 107.940], ["M9", 92.880, 109.940], ["M9", 92.880, 111.940], ["M9", 92.880, 113.940], ["M9", 92.880, 115.940], ["M9", 92.880, 117.940], ["M9", 92.880, 119.940], ["M9", 92.880, 121.940], ["M9", 92.880, 149.140], ["M9", 92.880, 151.140], ["M9", 92.880, 153.140], ["M9", 92.880, 155.140], ["M9", 92.880, 157.140], ["M9", 92.880, 159.140], ["M9", 92.880, 161.140], ["M9", 92.880, 163.140], ["M9", 92.880, 165.140], ["M9", 92.880, 192.340], ["M9", 92.880, 194.340], ["M9", 92.880, 196.340], ["M9", 92.880, 198.340], ["M9", 92.880, 200.340], ["M9", 92.880, 202.340], ["M9", 92.880, 204.340], ["M9", 92.880, 206.340], ["M9", 92.880, 208.340], ["M9", 92.880, 235.540], ["M9", 92.880, 237.540], ["M9", 92.880, 239.540], ["M9", 92.880, 241.540], ["M9", 92.880, 243.540], ["M9", 92.880, 245.540], ["M9", 92.880, 247.540], ["M9", 92.880, 249.540], ["M9", 92.880, 251.540], ["M9", 92.880, 278.740], ["M9", 92.880, 280.740], ["M9", 92.880, 282.740], ["M9", 92.880, 284.740], ["M9", 92.880, 286.740], ["M9", 92.880, 288.740], ["M9", 92.880, 290.740], ["M9", 92.880, 292.740], ["M9", 92.880, 294.740], ["M9", 92.880, 321.940], ["M9", 92.880, 323.940], ["M9", 92.880, 325.940], ["M9", 92.880, 327.940], ["M9", 92.880, 329.940], ["M9", 92.880, 331.940], ["M9", 92.880, 333.940], ["M9", 92.880, 335.940], ["M9", 92.880, 337.940], ["M9", 92.880, 365.140], ["M9", 92.880, 367.140], ["M9", 92.880, 369.140], ["M9", 92.880, 371.140], ["M9", 92.880, 373.140], ["M9", 92.880, 375.140], ["M9", 92.880, 377.140], ["M9", 92.880, 379.140], ["M9", 92.880, 381.140], ["M9", 92.880, 408.340], ["M9", 92.880, 410.340], ["M9", 92.880, 412.340], ["M9", 92.880, 414.340], ["M9", 92.880, 416.340], ["M9", 92.880, 418.340], ["M9", 92.880, 420.340], ["M9", 92.880, 422.340], ["M9", 92.880, 424.340], ["M9", 92.880, 451.540], ["M9", 92.880, 453.540], ["M9", 92.880, 455.540], ["M9", 92.880, 457.540], ["M9", 92.880, 459.540], ["M9", 92.880, 461.540], ["M9", 92.880, 463.540], ["M9", 92.880, 465.540], ["M9", 92.880, 467.540], ["M9", 114.480, 1.940], ["M9", 114.480, 3.940], ["M9", 114.480, 5.940], ["M9", 114.480, 7.940], ["M9", 114.480, 9.940], ["M9", 114.480, 11.940], ["M9", 114.480, 13.940], ["M9", 114.480, 41.140], ["M9", 114.480, 43.140], ["M9", 114.480, 45.140], ["M9", 114.480, 47.140], ["M9", 114.480, 49.140], ["M9", 114.480, 51.140], ["M9", 114.480, 53.140], ["M9", 114.480, 55.140], ["M9", 114.480, 57.140], ["M9", 114.480, 84.340], ["M9", 114.480, 86.340], ["M9", 114.480, 88.340], ["M9", 114.480, 90.340], ["M9", 114.480, 92.340], ["M9", 114.480, 94.340], ["M9", 114.480, 96.340], ["M9", 114.480, 98.340], ["M9", 114.480, 100.340], ["M9", 114.480, 127.540], ["M9", 114.480, 129.540], ["M9", 114.480, 131.540], ["M9", 114.480, 133.540], ["M9", 114.480, 135.540], ["M9", 114.480, 137.540], ["M9", 114.480, 139.540], ["M9", 114.480, 141.540], ["M9", 114.480, 143.540], ["M9", 114.480, 170.740], ["M9", 114.480, 172.740], ["M9", 114.480, 174.740], ["M9", 114.480, 176.740], ["M9", 114.480, 178.740], ["M9", 114.480, 180.740], ["M9", 114.480, 182.740], ["M9", 114.480, 184.740], ["M9", 114.480, 186.740], ["M9", 114.480, 213.940], ["M9", 114.480, 215.940], ["M9", 114.480, 217.940], ["M9", 114.480, 219.940], ["M9", 114.480, 221.940], ["M9", 114.480, 223.940], ["M9", 114.480, 225.940], ["M9", 114.480, 227.940], ["M9", 114.480, 229.940], ["M9", 114.480, 257.140], ["M9", 114.480, 259.140], ["M9", 114.480, 261.140], ["M9", 114.480, 263.140], ["M9", 114.480, 265.140], ["M9", 114.480, 267.140], ["M9", 114.480, 269.140], ["M9", 114.480, 271.140], ["M9", 114.480, 273.140], ["M9", 114.480, 300.340], ["M9", 114.480, 302.340], ["M9", 114.480, 304.340], ["M9", 114.480, 306.340], ["M9", 114.480, 308.340], ["M9", 114.480, 310.340], ["M9", 114.480, 312.340], ["M9", 114.480, 314.340], ["M9", 114.480, 316.340], ["M9", 114.480, 343.540], ["M9", 114.480, 345.540], ["M9", 114.480, 347.540], ["M9", 114.480, 349.540], ["M9", 114.480, 351.540], ["M9", 114.480, 353.540], ["M9", 114.480, 355.540], ["M9", 114.480, 357.540], ["M9", 114.480, 359.540], ["M9", 114.480, 386.740], ["M9", 114.480, 388.740], ["M9", 114.480, 390.740], ["M9", 114.480, 392.740], ["M9", 114.480, 394.740], ["M9", 114.480, 396.740], ["M9", 114.480, 398.740], ["M9", 114.480, 400.740], ["M9", 114.480, 402.740], ["M9", 114.480, 429.940], ["M9", 114.480, 431.940], ["M9", 114.480, 433.940], ["M9", 114.480, 435.940], ["M9", 114.480, 437.940], ["M9", 114.480, 439.940], ["M9", 114.480, 441.940], ["M9", 114.480, 443.940], ["M9", 114.480, 445.940], ["M9", 136.080, 19.540], ["M9", 136.080, 21.540], ["M9", 136.080, 23.540], ["M9", 136.080, 25.540], ["M9", 136.080, 27.540], ["M9", 136.080, 29.540], ["M9", 136.080, 31.540], ["M9", 136.080, 33.540], ["M9", 136.080, 35.540], ["M9", 136.080, 62.740], ["M9", 136.080, 64.740], ["M9", 136.080, 66.740], ["M9", 136.080, 68.740], ["M9", 136.080, 70.740], ["M9", 136.080, 72.740], ["M9", 136.080, 74.740], ["M9", 136.080, 76.740], ["M9", 136.080, 78.740], ["M9", 136.080, 105.940], ["M9", 136.080, 107.940], ["M9", 136.080, 109.940], ["M9", 136.080, 111.940], ["M9", 136.080, 113.940], ["M9", 136.080, 115.940], ["M9", 136.080, 117.940], ["M9", 136.080, 119.940], ["M9", 136.080, 121.940], ["M9", 136.080, 149.140], ["M9", 136.080, 151.140], ["M9", 136.080, 153.140], ["M9", 136.080, 155.140], ["M9", 136.080, 157.140], ["M9", 136.080, 159.140], ["M9", 136.080, 161.140], ["M9", 136.080, 163.140], ["M9", 136.080, 165.140], ["M9", 136.080, 192.340], ["M9", 136.080, 194.340], ["M9", 136.080, 196.340], ["M9", 136.080, 198.340], ["M9", 136.080, 200.340], ["M9", 136.080, 202.340], ["M9", 136.080, 204.340], ["M9", 136.080, 206.340], ["M9", 136.080, 208.340], ["M9", 136.080, 235.540], ["M9", 136.080, 237.540], ["M9", 136.080, 239.540], ["M9", 136.080, 241.540], ["M9", 136.080, 243.540], ["M9", 136.080, 245.540], ["M9", 136.080, 247.540], ["M9", 136.080, 249.540], ["M9", 136.080, 251.540], ["M9", 136.080, 278.740], ["M9", 136.080, 280.740], ["M9", 136.080, 282.740], ["M9", 136.080, 284.740], ["M9", 136.080, 286.740], ["M9", 136.080, 288.740], ["M9", 136.080, 290.740], ["M9", 136.080, 292.740], ["M9", 136.080, 294.740], ["M9", 136.080, 321.940], ["M9", 136.080, 323.940], ["M9", 136.080, 325.940], ["M9", 136.080, 327.940], ["M9", 136.080, 329.940], ["M9", 136.080, 331.940], ["M9", 136.080, 333.940], ["M9", 136.080, 335.940], ["M9", 136.080, 337.940], ["M9", 136.080, 365.140], ["M9", 136.080, 367.140], ["M9", 136.080, 369.140], ["M9", 136.080, 371.140], ["M9", 136.080, 373.140], ["M9", 136.080, 375.140], ["M9", 136.080, 377.140], ["M9", 136.080, 379.140], ["M9", 136.080, 381.140], ["M9", 136.080, 408.340], ["M9", 136.080, 410.340], ["M9", 136.080, 412.340], ["M9", 136.080, 414.340], ["M9", 136.080, 416.340], ["M9", 136.080, 418.340], ["M9", 136.080, 420.340], ["M9", 136.080, 422.340], ["M9", 136.080, 424.340], ["M9", 136.080, 451.540], ["M9", 136.080, 453.540], ["M9", 136.080, 455.540], ["M9", 136.080, 457.540], ["M9", 136.080, 459.540], ["M9", 136.080, 461.540], ["M9", 136.080, 463.540], ["M9", 136.080, 465.540], ["M9", 136.080, 467.540]]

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
