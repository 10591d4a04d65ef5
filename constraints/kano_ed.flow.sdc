source $::env(CONSTRAINTS_DIR)/kano_ed.func.sdc

# SCAN ENABLE
# The flow leaves scan_en free and times it on core_clk, so that hold repair also sees the shift paths
# into the scan inputs. Sign-off holds it at 0 or 1 in each mode.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_outside -max 189 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
# scan_en changes only between shift and capture with the clocks stopped, so its paths into rx_clk
# flops and clock gates are left untimed in the flow.
set_false_path -from [get_ports scan_en] -to [get_clocks rx_clk]
# For the same reason its setup into core_clk flops is not repaired. Without this, repair strings its
# fanout of some 7,000 scan enables into a chain of buffers to meet a single cycle.
set_false_path -setup -from [get_ports scan_en]

# TEST MODE
# test_mode is held at 0 by case analysis in the functional SDC, and repair skips a constant net, which
# left its 400 um net to five lanes and the east region unbuffered (1.4 ns at SS). The flow leaves it
# free. It has no input delay, so it starts no timed path.
unset_case_analysis [get_ports test_mode]

# FIFO WORDS
# The floorplan step builds every flop again as its scan twin, which would leave the sign-off bound on
# the D pins of the read register empty. The flow bounds the same paths through the drivers of the
# read mux instead, which keep their names. OpenSTA crashes on -through a net, hence the pins.
unset_path_exceptions -from [get_clocks rx_clk] -to $read_beat
unset_path_exceptions -hold -from [get_clocks rx_clk] -to $read_beat
set read_word [get_pins -of_objects [get_nets {u_ingress_fifo.read_word*}] -filter "direction==output"]
# Same reason as the bound it replaces.
set_max_delay -ignore_clock_latency 943 -from [get_clocks rx_clk] -through $read_word -to [get_clocks core_clk]
# Same reason as the hold exception it replaces.
set_false_path -hold -from [get_clocks rx_clk] -through $read_word -to [get_clocks core_clk]
