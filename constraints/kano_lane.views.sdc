# CLOCK
create_clock -name core_clk -period 943 [get_ports core_clk]

# The views leave out drivers and loads, because the timing model would count the driving cell into
# every arc. They also leave scan_en and test_mode free, so that the model carries the shift arcs
# next to the functional ones. Uncertainty and derates are the top's.
