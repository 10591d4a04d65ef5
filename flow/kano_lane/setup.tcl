source $::env(PLATFORM_DIR)/setRC.tcl

# Clock nets are routed on M5 and M6 only, so their estimate takes M5 (19 ohm/um)
# in place of the platform's average of 51 ohm/um.
set_wire_rc -clock -layer M5
