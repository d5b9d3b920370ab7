# Tile pins, taps and power grid

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/taps.tcl
load_stage 1_floorplan

# pins from the pin plan
source $build/2_pins.tcl

place_row_taps TAPCELL_ASAP7_75t_L 20

# M1 and M2 rails under the rows, M5 straps that carry the supply pins. The
# top's M6 straps cross these at 10 um or less.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile -voltage_domains CORE -pins M5
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
pdngen

save_stage 2_grid 1
