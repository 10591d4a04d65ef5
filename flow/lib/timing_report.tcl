# Timing of a flow database at the slow corner, for run records: REPORT_STAGE names the database.
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
if { [file exists $::env(RESULTS_DIR)/$stage.spef] } {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} elseif { [string match 5_* $stage] || [string match 6_* $stage] } {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
if { ![string match 3_* $stage] } {
  set_propagated_clock [all_clocks]
}

report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 40 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -fields {fanout cap slew} -format full_clock_expanded -group_path_count 3
