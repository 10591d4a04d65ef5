# How long scan_en must be stable before a clock edge, on a routed database: REPORT_STAGE names it.
# The flow's SDC leaves scan_en untimed for setup, so its exceptions are taken back and scan_en is
# launched at 0 ns from each clock in turn. The settle time is the period less the worst slack.
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
if { ![file exists $::env(RESULTS_DIR)/$stage.spef] } {
  utl::error FLW 1001 "No parasitics for $stage."
}
read_spef $::env(RESULTS_DIR)/$stage.spef
set_propagated_clock [all_clocks]

unset_case_analysis [get_ports scan_en]
# The flow's SDC takes setup from scan_en out, and its paths into rx_clk altogether.
unset_path_exceptions -setup -from [get_ports scan_en]
unset_path_exceptions -from [get_ports scan_en] -to [get_clocks rx_clk]
unset_input_delay -clock core_clk [get_ports scan_en]
foreach clock {core_clk rx_clk} {
  set_input_delay 0 -clock $clock [get_ports scan_en]
  set period [get_property [get_clocks $clock] period]
  set paths [find_timing_paths -from [get_ports scan_en] -to [get_clocks $clock] -path_delay max -group_path_count 1]
  if { ![llength $paths] } {
    utl::error FLW 1002 "No scan_en path to $clock."
  }
  set slack [get_property [lindex $paths 0] slack]
  set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
  utl::info FLW 1003 [format "scan_en settle on %s: %.1f ps before the edge (period %.1f ps, slack %.1f ps, at %s)." \
    $clock [expr { $period - $slack }] $period $slack $endpoint]
  report_checks -from [get_ports scan_en] -to [get_clocks $clock] -path_delay max -format end -group_path_count 5
  unset_input_delay -clock $clock [get_ports scan_en]
}
