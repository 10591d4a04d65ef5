# CLOCK
create_clock -name core_clk -period 943 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# TEST CONTROLS
# Scan and test are off in functional mode, which also keeps the scan muxes on their D inputs.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# Chains carry no function here but still start and end at flops, so they get the lane budgets.
set_input_delay {*}$core_outside -max 566 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 707 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]
