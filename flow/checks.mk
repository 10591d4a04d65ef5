# OWN CHECKS
# Netlists and parasitics are those that sign-off extracted from the final databases, so that names
# in the SPEF match the netlist.

SIGNOFF_OUT = $(BUILD_DIR)/signoff
LANE_NETLIST ?= $(SIGNOFF_OUT)/kano_lane/layout/final.v
TOP_NETLIST ?= $(SIGNOFF_OUT)/kano_ed/layout/final.v
LANE_PARASITICS ?= $(SIGNOFF_OUT)/kano_lane/parasitics
TOP_PARASITICS ?= $(SIGNOFF_OUT)/kano_ed/parasitics
LANE_DEF ?= $(SIGNOFF_OUT)/kano_lane/layout/final.def
TOP_DEF ?= $(SIGNOFF_OUT)/kano_ed/layout/final.def
# The flow writes the list of spares as it places them, in the floorplan step.
LANE_SPARES ?= $(LANE_RESULTS)/spares.txt
TOP_SPARES ?= $(TOP_RESULTS)/spares.txt

OWN_CHECKS = slvt-share scan-shift-lane scan-shift-top reset-sim-rtl reset-sim-netlist reset-sim-compare flat-timing spares-lane spares-top

.PHONY: own-checks $(OWN_CHECKS)

# Every check runs, and the target fails at the end if any of them failed.
own-checks:
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

slvt-share:
	scripts/slvt_share $(LANE_NETLIST) $(TOP_NETLIST)

scan-shift-lane:
	OUT=$(BUILD_DIR)/own/scan_shift_sim/kano_lane scripts/scan_shift_sim kano_lane $(LANE_NETLIST)

scan-shift-top:
	OUT=$(BUILD_DIR)/own/scan_shift_sim/kano_ed scripts/scan_shift_sim kano_ed $(TOP_NETLIST) $(LANE_NETLIST)

reset-sim-rtl:
	OUT=$(BUILD_DIR)/own/reset_sim/rtl scripts/reset_sim rtl

reset-sim-netlist:
	OUT=$(BUILD_DIR)/own/reset_sim/netlist scripts/reset_sim netlist $(TOP_NETLIST) $(LANE_NETLIST)

# Reads the beats that the two runs above wrote, and fails if either is missing.
reset-sim-compare:
	scripts/reset_sim compare $(BUILD_DIR)/own/reset_sim/rtl/beats.txt $(BUILD_DIR)/own/reset_sim/netlist/beats.txt

spares-lane:
	scripts/check_spares kano_lane $(LANE_SPARES) $(LANE_NETLIST) $(LANE_DEF)

spares-top:
	scripts/check_spares kano_ed $(TOP_SPARES) $(TOP_NETLIST) $(TOP_DEF)

flat-timing:
	TOP_NETLIST=$(TOP_NETLIST) LANE_NETLIST=$(LANE_NETLIST) \
	  TOP_SPEF_SS=$(TOP_PARASITICS)/SS.spef TOP_SPEF_FF=$(TOP_PARASITICS)/FF.spef \
	  LANE_SPEF_SS=$(LANE_PARASITICS)/SS.spef LANE_SPEF_FF=$(LANE_PARASITICS)/FF.spef \
	  FLAT_TIMING_OUT=$(BUILD_DIR)/own/flat_timing \
	  sta -no_init -no_splash -exit scripts/flat_timing.tcl
