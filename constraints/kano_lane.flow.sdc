source $::env(CONSTRAINTS_DIR)/kano_lane.func.sdc

# SCAN ENABLE
# The flow leaves scan_en free, so that hold repair also sees the shift paths into the scan inputs.
# Sign-off holds it at 0 or 1 in each mode. It is set well before shift and capture start, so the
# flow gives its tree to some 4,500 scan and gate pins the whole cycle.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_outside -max 0 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
