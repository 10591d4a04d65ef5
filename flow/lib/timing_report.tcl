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

# SPINE AND COEFFICIENT READY
# At the top: the worst paths out of each lane to the merger, west lanes first, and from coef_ready.
if { [llength [get_ports -quiet coef_ready]] } {
  foreach lane {0 3 1 4 2 5} {
    set pins [get_pins -quiet "g_lane\\\[$lane\\\].u_lane/out_*"]
    if { ![llength $pins] } {
      utl::error FLW 950 "No out_* pins found on lane $lane."
    }
    puts "Lane $lane outputs:"
    report_checks -path_delay max -through $pins -format end -group_path_count 1
  }
  puts "coef_ready:"
  report_checks -path_delay max -from [get_ports coef_ready] -format end -group_path_count 3
}
