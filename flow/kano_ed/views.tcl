# One corner a session, because with both corners loaded the fast model gets the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set results $::env(RESULTS_DIR)
set output $::env(VIEW_DIR)

# LIBERTY OF THE CORNER
switch $corner {
  slow { set libraries $::env(SLOW_LIB_FILES) }
  typical { set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(LANE_VIEWS)/kano_lane_typical.lib] }
  fast { set libraries $::env(FAST_LIB_FILES) }
  default { utl::error FLW 960 "VIEW_CORNER is slow, typical or fast, not $corner." }
}
foreach library $libraries {
  read_liberty $library
}

# TOP
read_db $results/6_final.odb
read_sdc $::env(CONSTRAINTS_DIR)/kano_ed.views.sdc
read_spef $results/6_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# VIEWS
write_timing_model -library_name kano_ed_$corner $output/kano_ed_$corner.lib
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $output/kano_ed.lef
}
report_checks -path_delay min_max -format end -group_path_count 3
