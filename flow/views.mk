# VIEWS FOR CHIP INTEGRATION
# From the final database of each level: GDS, LEF, Liberty a corner, netlist, SPEF a corner, the
# stand-alone SDC of each mode and the pin order. The kit has one set of extraction rules, so the
# slow and the fast SPEF are the same extraction under both names.

VIEWS_DIR = $(BUILD_DIR)/views
LANE_VIEWS_OUT = $(VIEWS_DIR)/kano_lane
TOP_VIEWS_OUT = $(VIEWS_DIR)/kano_ed
VIEW_MODES = func shift
# The port budgets count from the register nearest the mean clock arrival, which differs between
# corners, so each mode has an SDC for the slow and one for the fast corner.
VIEW_SDC_CORNERS = slow fast

.PHONY: views lane-handoff top-handoff views-check

views: lane-handoff top-handoff

lane-handoff: lane-views views-kit
	rm -rf $(LANE_VIEWS_OUT)
	mkdir -p $(LANE_VIEWS_OUT)
	cp $(LANE_WORK)/final.gds $(LANE_VIEWS_OUT)/kano_lane.gds
	cp $(LANE_VIEW_FILES) $(LANE_VIEWS_OUT)/
	cp $(LANE_ECO_RESULTS)/6_final.v $(LANE_VIEWS_OUT)/kano_lane.v
	cp $(LANE_ECO_RESULTS)/6_final.spef $(LANE_VIEWS_OUT)/kano_lane_slow.spef
	cp $(LANE_ECO_RESULTS)/6_final.spef $(LANE_VIEWS_OUT)/kano_lane_fast.spef
	cp constraints/kano_lane.pins $(LANE_VIEWS_OUT)/
	for mode in $(VIEW_MODES); do \
	  for corner in $(VIEW_SDC_CORNERS); do \
	    $(LANE_ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/lib/handoff_sdc.tcl RUN_LOG_NAME_STEM=7_handoff_$${mode}_$$corner \
	      HANDOFF_CORNER=$$corner HANDOFF_KIT=$(VIEW_KIT) HANDOFF_DB=$(LANE_ECO_RESULTS)/6_final.odb HANDOFF_SPEF=$(LANE_ECO_RESULTS)/6_final.spef \
	      HANDOFF_MODE_SDC=$(CURDIR)/constraints/kano_lane.$$mode.sdc \
	      HANDOFF_SDC=$(LANE_VIEWS_OUT)/kano_lane.$$mode.$$corner.sdc || exit 1; \
	  done; \
	done

# Each timing view is written in a session of its own, as for the lane.
top-handoff: views-kit
	rm -rf $(TOP_VIEWS_OUT)
	mkdir -p $(TOP_VIEWS_OUT)
	for corner in slow typical fast; do \
	  $(TOP_HOLD_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/kano_ed/views.tcl RUN_LOG_NAME_STEM=7_views_$$corner \
	    VIEW_CORNER=$$corner VIEW_DIR=$(TOP_VIEWS_OUT) || exit 1; \
	done
	cp $(TOP_WORK)/final.gds $(TOP_VIEWS_OUT)/kano_ed.gds
	cp $(TOP_HOLD_RESULTS)/6_final.v $(TOP_VIEWS_OUT)/kano_ed.v
	cp $(TOP_HOLD_RESULTS)/6_final.spef $(TOP_VIEWS_OUT)/kano_ed_slow.spef
	cp $(TOP_HOLD_RESULTS)/6_final.spef $(TOP_VIEWS_OUT)/kano_ed_fast.spef
	cp constraints/kano_ed.pins $(TOP_VIEWS_OUT)/
	for mode in $(VIEW_MODES); do \
	  for corner in $(VIEW_SDC_CORNERS); do \
	    $(TOP_HOLD_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/lib/handoff_sdc.tcl RUN_LOG_NAME_STEM=7_handoff_$${mode}_$$corner \
	      HANDOFF_CORNER=$$corner HANDOFF_KIT=$(VIEW_KIT) HANDOFF_DB=$(TOP_HOLD_RESULTS)/6_final.odb HANDOFF_SPEF=$(TOP_HOLD_RESULTS)/6_final.spef \
	      HANDOFF_MODE_SDC=$(CURDIR)/constraints/kano_ed.$$mode.sdc \
	      HANDOFF_SDC=$(TOP_VIEWS_OUT)/kano_ed.$$mode.$$corner.sdc || exit 1; \
	  done; \
	done

# KIT LIBERTY FOR OPENSTA
# The kit's clock gates carry a when condition on the CLK to GCLK arc. With ENA or SE held at 1 (test_mode
# in shift), OpenSTA then passes no clock edge through the gate and leaves every register behind it
# untimed, 115 ps of shift slack at the top. The check reads a copy of the sequential Liberty without
# that condition, and fails if a file holds none to take out.
VIEW_KIT = $(VIEWS_DIR)/kit
KIT_SEQ_slow = $(filter %_SEQ_LVT_SS_nldm_220123.lib %_SEQ_RVT_SS_nldm_220123.lib,$(KIT_LIBS_ALL_slow))
KIT_SEQ_fast = $(filter %_SEQ_LVT_FF_nldm_220123.lib %_SEQ_RVT_FF_nldm_220123.lib,$(KIT_LIBS_ALL_fast))
KIT_LIBS_ALL_slow = $(shell $(LANE_FLOW) print-WC_NLDM_LIB_FILES | sed -n 's/^WC_NLDM_LIB_FILES: //p')
KIT_LIBS_ALL_fast = $(shell $(LANE_FLOW) print-BC_NLDM_LIB_FILES | sed -n 's/^BC_NLDM_LIB_FILES: //p')
KIT_LIBS_slow = $(filter-out $(KIT_SEQ_slow),$(KIT_LIBS_ALL_slow)) $(addprefix $(VIEW_KIT)/,$(notdir $(KIT_SEQ_slow)))
KIT_LIBS_fast = $(filter-out $(KIT_SEQ_fast),$(KIT_LIBS_ALL_fast)) $(addprefix $(VIEW_KIT)/,$(notdir $(KIT_SEQ_fast)))

.PHONY: views-kit

views-kit:
	mkdir -p $(VIEW_KIT)
	@for library in $(KIT_SEQ_slow) $(KIT_SEQ_fast); do \
	  copy=$(VIEW_KIT)/$$(basename $$library); \
	  sed 's/^\( *\)when : "(ENA) + (!ENA \* SE)";$$/\1/' $$library > $$copy; \
	  count=$$(grep -c 'when : "(ENA) + (!ENA \* SE)";' $$library); \
	  echo "$$copy: $$count clock gate conditions taken out"; \
	  [ $$count -gt 0 ] && ! grep -q 'when : "(ENA) + (!ENA \* SE)";' $$copy || exit 1; \
	done

# A fresh OpenSTA session a level, mode and corner on the views alone, against the sign-off run's
# worst slack. The SRAMs have a typical view only, which stands in at both corners.
VIEW_TOLERANCE_PS = 1
VIEW_LIBS_kano_lane_slow = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
VIEW_LIBS_kano_lane_fast = $(VIEW_LIBS_kano_lane_slow)
VIEW_LIBS_kano_ed_slow = $(LANE_VIEWS_OUT)/kano_lane_slow.lib
VIEW_LIBS_kano_ed_fast = $(LANE_VIEWS_OUT)/kano_lane_fast.lib
VIEW_CHECKS = $(foreach level,kano_lane kano_ed,$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_SDC_CORNERS),views-check-$(level)-$(mode)-$(corner))))

.PHONY: $(VIEW_CHECKS)

# Every combination runs, and the target fails at the end if any of them failed.
views-check: views-kit
	@status=0; \
	for check in $(VIEW_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

$(VIEW_CHECKS): views-check-%:
	@set -- $(subst -, ,$*); \
	VIEW_LEVEL=$$1 VIEW_MODE=$$2 VIEW_CORNER=$$3 VIEWS_DIR=$(VIEWS_DIR)/$$1 TOLERANCE_PS=$(VIEW_TOLERANCE_PS) \
	  SIGNOFF_REPORT=$(SIGNOFF_OUT)/$$1/report.json \
	  KIT_LIBS="$(KIT_LIBS_$(word 3,$(subst -, ,$*)))" \
	  VIEW_LIBS="$(VIEW_LIBS_$(word 1,$(subst -, ,$*))_$(word 3,$(subst -, ,$*)))" \
	  sta -no_init -no_splash -exit $(CURDIR)/scripts/check_views.tcl
