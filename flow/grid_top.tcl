# Top pins, taps and power grid

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/taps.tcl
load_stage 1_floorplan

# pins from the pin plan
source $build/2_pins.tcl

# The strips and channels are short row segments, so every one gets taps.
place_row_taps TAPCELL_ASAP7_75t_L 20

# Rails on M1 and M2, M5 straps in the logic, M6 straps at 4.32 um across
# everything, tiles included, to meet the tiles' M5 pins, and M7 to M9 up to
# the supply pins on M9, where the bumps land.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
# The tiles stand on a 2.16 um grid, so their north edges, where their pins
# are, fall at 0.54 or 2.7 um in every 4.32 um. The M6 pairs sit midway
# between these, since a strap right over a tile edge shut in its pins.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.888

# M7 to M9 at twice the density of a first try, at which the drop from
# bumps 43.2 um apart was 9.2%. Straps of 1.6 um need 1.0 um to their
# neighbours on M8 and M9.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Via arrays at the kit's default cut pitch break the spacing rules above M6.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# tiles: their M5 supply pins meet the M6 straps
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells cfo_tile
add_pdn_connect -grid tiles -layers {M5 M6}

# SRAMs: their M4 supply pins meet M5 straps over them
define_pdn_grid -name srams -voltage_domains CORE -macro \
    -cells {fakeram_256x64 fakeram7_128x64 fakeram7_256x32} -halo {0 0 0 0}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
pdngen

save_stage 2_grid 1
