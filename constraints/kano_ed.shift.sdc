# CLOCKS
# core_clk and rx_clk are asynchronous. They are not put in clock groups, because that would drop the
# bounds on the FIFO crossings below. Any other path between them shows up as a failing path.
# Both clocks shift at 100 MHz. Port budgets and crossing bounds keep their functional values, so the
# lane and top budgets still add up.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name rx_clk -period 10000 [get_ports rx_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -setup 38 [get_clocks rx_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk rx_clk}]

# TEST CONTROLS
# Shift holds every scan mux on its scan input, the clock gates open and the reset synchronizers released.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
# The lanes' Liberty views give their pins no slew limit, and the nets from the channel entries to
# the far lanes reached 1.8 ns. The design limit holds those pins to the cells' own 320 ps.
set_max_transition 320 [current_design]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set rx_outside [at_mean_arrival rx_clk]
set core_outside [at_mean_arrival core_clk]

# Ingress (rx_clk, west)
set ingress_inputs [get_ports {rx_axis_tdata[*] rx_axis_tkeep[*] rx_axis_tlast rx_axis_tvalid}]
set_input_delay {*}$rx_outside -max 576 $ingress_inputs
set_input_delay {*}$rx_outside -min 0 $ingress_inputs
set_output_delay {*}$rx_outside -max 576 [get_ports rx_axis_tready]
set_output_delay {*}$rx_outside -min 0 [get_ports rx_axis_tready]

# Coefficient bus (core_clk, east)
set coefficient_outputs [get_ports {coef_data[*] coef_user[*] coef_valid}]
set_output_delay {*}$core_outside -max 613 $coefficient_outputs
set_output_delay {*}$core_outside -min 0 $coefficient_outputs
set_input_delay {*}$core_outside -max 613 [get_ports coef_ready]
set_input_delay {*}$core_outside -min 0 [get_ports coef_ready]

# Status (core_clk, west)
# The flags and the clear are registered on both sides, so each side gets half the period.
set_output_delay {*}$core_outside -max 472 [get_ports {stat_flags[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {stat_flags[*]}]
set_input_delay {*}$core_outside -max 472 [get_ports stat_clear]
set_input_delay {*}$core_outside -min 0 [get_ports stat_clear]

# Scan ports (west)
# Chains 0 to 4 x NUM_LANES + 3 shift on core_clk and the last one on rx_clk. Only 20% of the period is
# left outside, because a lane takes its inputs by 60% and the spine can be up to 480 um long.
set rx_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < $rx_chain} {incr chain} {
    lappend core_scan_inputs [get_ports [format {scan_in[%d]} $chain]]
    lappend core_scan_outputs [get_ports [format {scan_out[%d]} $chain]]
}
set rx_scan_input [get_ports [format {scan_in[%d]} $rx_chain]]
set rx_scan_output [get_ports [format {scan_out[%d]} $rx_chain]]

set_input_delay {*}$core_outside -max 189 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 189 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$rx_outside -max 189 $rx_scan_input
set_input_delay {*}$rx_outside -min 0 $rx_scan_input
set_output_delay {*}$rx_outside -max 189 $rx_scan_output
set_output_delay {*}$rx_outside -min 0 $rx_scan_output

# RESETS
# rx_rst_n and core_rst_n are asynchronous and reach only the clear pins of the reset synchronizers, which
# take the release through two flops. They get a bound of one core_clk period instead of a clock relation,
# so the reset nets are still buffered and timed.
set reset_inputs [get_ports {rx_rst_n core_rst_n}]
set_max_delay -ignore_clock_latency 943 -from $reset_inputs
# Removal has no meaning against an asynchronous input. The synchronizers take the release.
set_false_path -hold -from $reset_inputs

# FIFO CROSSINGS
# The Gray write pointer changes one bit per beat. Bounding it by one core_clk period keeps the skew between
# its bits below the shortest time between two pointer changes, so the reader sees the old or the new value.
set write_gray_sync [get_pins {u_ingress_fifo.u_write_gray_sync.first_stage*/D}]
set_max_delay -ignore_clock_latency 943 -from [get_clocks rx_clk] -to $write_gray_sync
# The synchronizer first stage has no hold relation to rx_clk.
set_false_path -hold -from [get_clocks rx_clk] -to $write_gray_sync

# The read pointer crosses to rx_clk the same way. It changes at most once per core_clk period.
set read_gray_sync [get_pins {u_ingress_fifo.u_read_gray_sync.first_stage*/D}]
set_max_delay -ignore_clock_latency 943 -from [get_clocks core_clk] -to $read_gray_sync
# The synchronizer first stage has no hold relation to core_clk.
set_false_path -hold -from [get_clocks core_clk] -to $read_gray_sync

# A FIFO word is written on the same rx_clk edge as the write pointer, and the read side selects it only
# after the pointer has passed two core_clk flops. Bounding the word path by one core_clk period leaves it
# a full period of margin against the pointer.
set read_beat [get_pins {u_ingress_fifo.beat*/D}]
set_max_delay -ignore_clock_latency 943 -from [get_clocks rx_clk] -to $read_beat
# An entry is written again only after the read pointer that passed it has crossed to rx_clk through two
# flops, so the word never changes near the edge that reads it.
set_false_path -hold -from [get_clocks rx_clk] -to $read_beat

# RESET HANDSHAKE
# test_mode holds both reset synchronizers released in shift, so the handshake carries no path here.
