FLOW_HOME ?= /opt/orfs/flow
NUM_CORES = 4

BUILD_DIR = $(CURDIR)/build
PLATFORM_DIR = $(BUILD_DIR)/platform/asap7
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile \
       FLOW_HOME=$(FLOW_HOME) \
       PLATFORM_DIR=$(PLATFORM_DIR) \
       NUM_CORES=$(NUM_CORES) \
       DONT_USE_CELLS='$(DONT_USE_CELLS)'

PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(NUM_CORES) -exit -gui $(CURDIR)/flow/picture.tcl

.PHONY: ci signoff platform
.PHONY: lane-synth lane-floorplan lane-gpl lane-place lane-picture lane-cts lane-route lane-final lane-eco lane-views lane-early-views
.PHONY: lane-timing lane-clean-synth lane-clean-floorplan lane-clean-place lane-clean-cts lane-clean
.PHONY: check-no-256x64 lane-check-floorplan top-synth-rtl top-picture

# TESTS

ci:
	scripts/ci.sh

# Both levels from their sources to GDS, then sign-off and the project's own checks. It takes hours.
signoff:
	NUM_CORES=8 scripts/signoff.sh

# PLATFORM

platform: $(PLATFORM_DIR).made

# The copy keeps the kit's file dates, so a stamp of its own tells make that it is done.
$(PLATFORM_DIR).made: scripts/make_platform.sh
	scripts/make_platform.sh $(FLOW_HOME)/platforms/asap7 $(PLATFORM_DIR)
	touch $@

# LANE

LANE_WORK = $(BUILD_DIR)/kano_lane
LANE_RESULTS = $(LANE_WORK)/results/asap7/kano_lane/base
LANE_REPORTS = $(LANE_WORK)/reports/asap7/kano_lane/base
LANE_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/kano_lane/config.mk WORK_HOME=$(LANE_WORK)

lane-synth: platform
	$(LANE_FLOW) synth
	cp $(LANE_RESULTS)/1_2_yosys.v $(LANE_WORK)/synth.v

lane-floorplan: lane-synth
	$(LANE_FLOW) floorplan

lane-gpl: lane-synth
	$(LANE_FLOW) SKIP_REPORT_METRICS=1 3_3_place_gp
	cp $(LANE_RESULTS)/3_3_place_gp.odb $(LANE_WORK)/placed.odb

lane-place: lane-synth
	$(LANE_FLOW) place
	cp $(LANE_RESULTS)/3_place.odb $(LANE_WORK)/placed.odb
	$(MAKE) --no-print-directory lane-picture

lane-picture: $(LANE_REPORTS)/3_place.png

$(LANE_REPORTS)/3_place.png: $(LANE_RESULTS)/3_place.odb flow/picture.tcl
	PICTURE_ODB=$< PICTURE_PNG=$@ $(PICTURE)

lane-cts: lane-synth
	$(LANE_FLOW) cts

lane-route: lane-synth
	$(LANE_FLOW) route

lane-final: lane-synth
	$(LANE_FLOW) finish
	cp $(LANE_RESULTS)/6_final.odb $(LANE_WORK)/final.odb
	cp $(LANE_RESULTS)/6_final.gds $(LANE_WORK)/final.gds

# ECO
# The routed lane goes through an ECO stage in a flow variant of its own, which then gives the final
# report, the GDS and the views. ECO_REPAIR=1 also repairs hold on the routed parasitics. It is off,
# because the first such ECO rerouted 8,671 nets and still had 10,150 violations after the router's
# second pass, so the stage now only renames nets that carry an instance's name.
LANE_ECO_REPAIR = 0
# LANE_ECO_REPAIR_SETUP=1 repairs setup on the routed parasitics by sizing alone (Vt and drive), at
# 10 ps, and routes the resized cells' nets again. In release-5 the lane came out of detailed routing at
# -1.95 ps at SS, from the count decoder's fill level through RVT buffers (a BUFx3 at 114 ps) into the
# refill select, where release-4's placement had left +2.2 ps on the same logic.
LANE_ECO_REPAIR_SETUP ?= 1
# Release 1.3 asks for 5 ps of hold at sign-off, and the routed lane with spares read 4.37 ps at FF on a
# scan hop, from an input FIFO flop straight into the buffer writer's SI (lane-route-13b). Hold within
# 7 ps of a miss is swapped to RVT where setup through the cell keeps 20 ps, and an endpoint that still
# lies within 7 ps gets a buffer ahead of its pin.
LANE_ECO_FLOW = $(LANE_FLOW) FLOW_VARIANT=eco ECO_REPAIR=$(LANE_ECO_REPAIR) \
  ECO_REPAIR_SETUP=$(LANE_ECO_REPAIR_SETUP) ECO_SETUP_MARGIN=10 ECO_USEFUL_SKEW=0 \
  ECO_HOLD_SWAPS=1 ECO_HOLD_SWAP_MARGIN=7 ECO_HOLD_SWAP_GUARD=20 \
  ECO_HOLD_MARGIN=7 ECO_HOLD_PIN_BUFFER=BUFx2_ASAP7_75t_R
LANE_ECO_RESULTS = $(LANE_WORK)/results/asap7/kano_lane/eco

lane-eco: lane-final
	mkdir -p $(LANE_ECO_RESULTS) $(LANE_WORK)/logs/asap7/kano_lane/eco $(LANE_WORK)/reports/asap7/kano_lane/eco
	cp $(LANE_RESULTS)/6_final.odb $(LANE_RESULTS)/6_final.sdc $(LANE_ECO_RESULTS)/
	rm -f $(LANE_WORK)/reports/asap7/kano_lane/eco/eco_drc.rpt
	flow/lib/eco_run.sh $(LANE_WORK)/logs/asap7/kano_lane/eco/6_eco_run.log 4 \
	  $(LANE_ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/lib/eco.tcl RUN_LOG_NAME_STEM=6_eco \
	  ECO_SLOW_SPEF=$(LANE_RESULTS)/6_final.spef ECO_FAST_SPEF=$(LANE_RESULTS)/6_final.spef \
	  ECO_BASE_DRC_REPORT=$(LANE_REPORTS)/5_route_drc.rpt
	flow/lib/route_clean.sh $(LANE_WORK)/reports/asap7/kano_lane/eco/eco_drc.rpt
	$(LANE_ECO_FLOW) do-6_report do-gds
	flow/lib/clock_rules_kept.sh $(LANE_RESULTS)/6_final.def $(LANE_ECO_RESULTS)/6_final.def
	cp $(LANE_ECO_RESULTS)/6_final.odb $(LANE_WORK)/final.odb
	cp $(LANE_ECO_RESULTS)/6_final.gds $(LANE_WORK)/final.gds

# Each timing view is written in a session of its own (see views.tcl). The LEF and the netlist come
# with the slow one.
LANE_VIEW_FILES = $(addprefix $(LANE_ECO_RESULTS)/,kano_lane.lef kano_lane_slow.lib kano_lane_typical.lib kano_lane_fast.lib)

lane-views: $(LANE_VIEW_FILES)

$(LANE_ECO_RESULTS)/kano_lane.lef $(LANE_ECO_RESULTS)/kano_lane_slow.lib &: $(LANE_ECO_RESULTS)/6_final.odb constraints/kano_lane.views.sdc flow/kano_lane/views.tcl
	$(LANE_ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/kano_lane/views.tcl VIEW_CORNER=slow RUN_LOG_NAME_STEM=7_views_slow

$(LANE_ECO_RESULTS)/kano_lane_fast.lib: $(LANE_ECO_RESULTS)/6_final.odb constraints/kano_lane.views.sdc flow/kano_lane/views.tcl
	$(LANE_ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/kano_lane/views.tcl VIEW_CORNER=fast RUN_LOG_NAME_STEM=7_views_fast

$(LANE_ECO_RESULTS)/kano_lane_typical.lib: $(LANE_ECO_RESULTS)/6_final.odb constraints/kano_lane.views.sdc flow/kano_lane/views.tcl
	$(LANE_ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/kano_lane/views.tcl VIEW_CORNER=typical RUN_LOG_NAME_STEM=7_views_typical

# Views of the lane after its clock tree, so that the top can be placed before the lane is routed
LANE_EARLY_VIEWS = $(LANE_WORK)/early_views

lane-early-views:
	mkdir -p $(LANE_EARLY_VIEWS)
	$(LANE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/kano_lane/views.tcl VIEW_CORNER=slow VIEW_STAGE=4_cts \
	  VIEW_DIR=$(LANE_EARLY_VIEWS) RUN_LOG_NAME_STEM=7_early_views_slow
	$(LANE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/kano_lane/views.tcl VIEW_CORNER=fast VIEW_STAGE=4_cts \
	  VIEW_DIR=$(LANE_EARLY_VIEWS) RUN_LOG_NAME_STEM=7_early_views_fast
	$(LANE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/kano_lane/views.tcl VIEW_CORNER=typical VIEW_STAGE=4_cts \
	  VIEW_DIR=$(LANE_EARLY_VIEWS) RUN_LOG_NAME_STEM=7_early_views_typical

# Timing of one stage's database at the slow corner: make lane-timing REPORT_STAGE=3_place
lane-timing:
	$(LANE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/lib/timing_report.tcl REPORT_STAGE=$(REPORT_STAGE) \
	  RUN_LOG_NAME_STEM=timing_$(REPORT_STAGE)

lane-clean-synth: lane-clean-floorplan
	$(LANE_FLOW) clean_synth

lane-clean-floorplan: lane-clean-place
	$(LANE_FLOW) clean_floorplan

lane-clean-place: lane-clean-cts
	$(LANE_FLOW) clean_place
	rm -f $(LANE_REPORTS)/3_place.png

lane-clean-cts:
	$(LANE_FLOW) clean_cts

lane-clean:
	rm -rf $(LANE_WORK)/logs $(LANE_WORK)/objects $(LANE_WORK)/reports $(LANE_WORK)/results
	rm -f $(LANE_WORK)/synth.v $(LANE_WORK)/placed.odb

# CHECKS

# TOP, WITH THE LANES AS BLACK BOXES
# Early sign-off of the top's constraints needs only its own netlist, so CI does not wait for the
# lane's views.

TOP_RTL_WORK = $(BUILD_DIR)/kano_ed_rtl

top-synth-rtl: platform
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/kano_ed/config.mk WORK_HOME=$(TOP_RTL_WORK) \
	  VERILOG_FILES="$(sort $(wildcard $(CURDIR)/rtl/*.sv $(CURDIR)/rtl/top/*.sv $(CURDIR)/rtl/common/*.sv $(CURDIR)/rtl/lane/*.sv))" \
	  SYNTH_BLACKBOXES=kano_lane ADDITIONAL_LEFS= \
	  ADDITIONAL_LIBS="$(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib" \
	  SLOW_LIB_FILES='$$(WC_NLDM_LIB_FILES)' FAST_LIB_FILES='$$(BC_NLDM_LIB_FILES)' \
	  do-yosys-canonicalize do-yosys
	# The black-box lanes come out with a loop variable of their generate block as a parameter,
	# which no netlist reader accepts, so it is taken out.
	perl -0pe 's/kano_lane #\(\s*\.bank\([^()]*\)\s*\)/kano_lane/g' \
	  $(TOP_RTL_WORK)/results/asap7/kano_ed/base/1_2_yosys.v > $(TOP_RTL_WORK)/synth.v

LANE_CHECK_DB ?= $(LANE_WORK)/placed.odb

lane-check-floorplan:
	LEVEL=kano_lane DB=$(LANE_CHECK_DB) START=$(LANE_RESULTS)/2_floorplan.odb PIN_ORDER=constraints/kano_lane.pins \
	  SETTINGS=flow/kano_lane/config.mk \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/check_floorplan.tcl

check-no-256x64:
	scripts/check_no_256x64.sh $(LANE_WORK)/synth.v

# TOP LEVEL

include flow/kano_ed/top.mk

# The README's picture of the routed top, with the lanes filled in and the top's cells coloured by region
top-picture:
	PICTURE_ODB=$(TOP_WORK)/final.odb PICTURE_PNG=$(CURDIR)/doc/images/kano_ed.png PICTURE_COLOUR=regions \
	  PICTURE_PIXELS=380 $(PICTURE)

# OWN CHECKS ON THE FINAL RESULTS

include flow/checks.mk

# VIEWS FOR CHIP INTEGRATION

include flow/views.mk
