# CLOCKS
create_clock -name core_clk -period 943 [get_ports core_clk]
create_clock -name rx_clk -period 1280 [get_ports rx_clk]

# The views leave out drivers and loads, because the timing model would count the driving cell into
# every arc. They also leave scan_en and test_mode free, so that the model carries the shift arcs
# next to the functional ones. Uncertainty, derates and port budgets are the chip's.
set_max_transition 320 [current_design]

# RESETS
# As in the functional SDC: the resets reach only the clear pins of the reset synchronizers.
set reset_inputs [get_ports {rx_rst_n core_rst_n}]
set_max_delay -ignore_clock_latency 943 -from $reset_inputs
set_false_path -hold -from $reset_inputs
