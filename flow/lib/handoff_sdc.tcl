# The mode's SDC sources sign-off's port budget helper and reads the layout's clock arrival. The
# hand-off copy is written out of this session, with every port delay and reference pin resolved.
# The reference pins are those nearest the mean clock arrival at the corner, as in sign-off, which
# loads one corner at a time. The mean counts the registers behind clock gates only with the
# sequential Liberty whose clock gate arcs have no when condition (views-kit).
foreach library $::env([string toupper $::env(HANDOFF_CORNER)]_LIB_FILES) {
  set copy [file join $::env(HANDOFF_KIT) [file tail $library]]
  read_liberty [expr { [file exists $copy] ? $copy : $library }]
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 4 $::env(HANDOFF_SDC)
report_worst_slack -max
report_worst_slack -min
