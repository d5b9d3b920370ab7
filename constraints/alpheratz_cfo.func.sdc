# alpheratz_cfo, functional mode (ps, fF)

# clock
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so their arcs and checks carry 10% in
# place of the 5% that the cells get.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeram7_256x32}]

# Scan enable is held low so that only the functional D paths and the clock
# gate enables are timed in this mode.
set_case_analysis 0 [get_ports scan_en]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# symbol stream from the equalizer and to carrier-phase recovery
set_input_delay {*}$outside -max 330 [get_ports {in_valid in_data*}]
set_input_delay {*}$outside -min 0 [get_ports {in_valid in_data*}]
set_output_delay {*}$outside -max 330 [get_ports {out_valid out_data*}]
set_output_delay {*}$outside -min 0 [get_ports {out_valid out_data*}]

# packet chain between stacked copies
set_input_delay {*}$outside -max 376 [get_ports pkt_in_*]
set_input_delay {*}$outside -min 0 [get_ports pkt_in_*]
set_output_delay {*}$outside -max 376 [get_ports pkt_out_*]
set_output_delay {*}$outside -min 0 [get_ports pkt_out_*]

# reset and scan ports
set_input_delay {*}$outside -max 376 [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in*}]
set_output_delay {*}$outside -max 376 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
