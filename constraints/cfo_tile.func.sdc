# cfo_tile, functional mode (ps, fF)

# clock
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scan enable is held low so that only the functional D paths and the clock
# gate enables are timed in this mode.
set_case_analysis 0 [get_ports scan_en]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers. The top's
# west and east strip registers sit next to the tile edge, so the lane data
# gets 330 ps on the top's side of the pin. The band registers that drive
# the control pins and capture the estimator outputs are up to 300 um away,
# so those get 560 ps. The tile registers every port next to its pin.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# lane data
set_input_delay {*}$outside -max 330 [get_ports in_data*]
set_input_delay {*}$outside -min 0 [get_ports in_data*]
set_output_delay {*}$outside -max 330 [get_ports out_data*]
set_output_delay {*}$outside -min 0 [get_ports out_data*]

# band control and estimator
set band_inputs [get_ports {in_valid tile_phase* freq* est_en est_last rst_n}]
set_input_delay {*}$outside -max 560 $band_inputs
set_input_delay {*}$outside -min 0 $band_inputs
set_output_delay {*}$outside -max 560 [get_ports {est_p* est_d*}]
set_output_delay {*}$outside -min 0 [get_ports {est_p* est_d*}]

# scan ports, idle in this mode
set_input_delay {*}$outside -max 376 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 376 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
