# CLOCK
# Shift runs at 100 MHz. Port budgets keep their functional values, so the lane and top budgets still add up.
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# TEST CONTROLS
# Shift holds every scan mux on its scan input and the clock gates open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs come with a typical view only, so they carry 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# Inputs are registered right behind the pin and arrive by 60% of the period.
set lane_inputs [get_ports {in_valid in_data[*] in_kind[*] in_last rst_n out_credit}]
set_input_delay {*}$core_outside -max 566 $lane_inputs
set_input_delay {*}$core_outside -min 0 $lane_inputs

# Outputs leave a flop and reach the pin by 25% of the period.
set lane_outputs [get_ports {in_credit out_valid out_data[*] out_last out_header}]
set_output_delay {*}$core_outside -max 707 $lane_outputs
set_output_delay {*}$core_outside -min 0 $lane_outputs

# Chains get the same budgets as the other lane ports.
set_input_delay {*}$core_outside -max 566 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 707 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]
