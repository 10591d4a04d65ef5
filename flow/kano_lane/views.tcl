# One corner a session, because with both corners loaded the fast model gets the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set results $::env(RESULTS_DIR)

# LIBERTY OF THE CORNER
switch $corner {
  slow { set libraries $::env(SLOW_LIB_FILES) }
  typical { set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
  fast { set libraries $::env(FAST_LIB_FILES) }
  default { utl::error FLW 920 "VIEW_CORNER is slow, typical or fast, not $corner." }
}
foreach library $libraries {
  read_liberty $library
}

# LANE
# Views from the clock tree stage let the top start before the lane is routed. They carry placement
# estimates of the wires and are replaced by the routed lane's.
set stage [expr { [info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "6_final" }]
set output [expr { [info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : $results }]
read_db $results/$stage.odb
read_sdc $::env(CONSTRAINTS_DIR)/kano_lane.views.sdc
if { $stage == "6_final" } {
  read_spef $results/6_final.spef
} else {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# The model would otherwise carry the clock's source latency in every arc.
set_clock_latency -source 0 [all_clocks]

# INSERTION DELAY
# The top balances its own tree against the mean clock arrival at the lane's flip-flops.
set arrivals {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
  if { ![$master isBlock] && ![string match ICG* [$master getName]] } {
    lappend arrivals [get_property $pin [expr { $corner == "fast" ? "arrival_min_rise" : "arrival_max_rise" }]]
  }
}
set latency [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
set file [open $output/kano_lane_latency_$corner.txt w]
puts $file [format %.1f $latency]
close $file
utl::info FLW 921 [format "Lane insertion delay at the %s corner: %.1f ps over %d flip-flops." $corner $latency [llength $arrivals]]

# VIEWS
write_timing_model -library_name kano_lane_$corner $output/kano_lane_$corner.lib
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $output/kano_lane.lef
  write_verilog $output/kano_lane.v
}
report_checks -path_delay min_max -format end -group_path_count 3
