# TOP

TOP_WORK = $(BUILD_DIR)/kano_ed
TOP_RESULTS = $(TOP_WORK)/results/asap7/kano_ed/base
# TOP_LANE_VIEWS=$(LANE_EARLY_VIEWS) places the top against the lane's views from its clock tree stage.
TOP_LANE_VIEWS ?= $(LANE_ECO_RESULTS)
TOP_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/kano_ed/config.mk WORK_HOME=$(TOP_WORK) LANE_VIEWS=$(TOP_LANE_VIEWS)

.PHONY: top-synth top-floorplan top-gpl top-place top-cts top-grt top-route top-final top-eco
.PHONY: top-check-floorplan top-clean top-timing top-clock-report top-eco-hold top-hold-round top-scan-settle top-remerge

top-synth: platform
	@for view in $(addprefix $(TOP_LANE_VIEWS)/,kano_lane.lef kano_lane_slow.lib kano_lane_fast.lib); do \
	  test -f $$view || { echo "top-synth: missing lane view $$view" >&2; exit 1; }; \
	done
	$(TOP_FLOW) synth
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_WORK)/synth.v

top-floorplan: top-synth
	$(TOP_FLOW) floorplan

top-gpl: top-synth
	$(TOP_FLOW) SKIP_REPORT_METRICS=1 3_3_place_gp
	cp $(TOP_RESULTS)/3_3_place_gp.odb $(TOP_WORK)/placed.odb

top-place: top-synth
	$(TOP_FLOW) place
	cp $(TOP_RESULTS)/3_place.odb $(TOP_WORK)/placed.odb

top-cts: top-place
	$(TOP_FLOW) cts

top-grt: top-cts
	$(TOP_FLOW) grt

# Detailed routing takes most of the top's run: 66 minutes on 14 threads for top-route-7, 104 on 8
# for top-route-5. Its result depends on the thread count, so the count is pinned.
TOP_ROUTE_CORES ?= 14

top-route: top-cts
	$(TOP_FLOW) NUM_CORES=$(TOP_ROUTE_CORES) route

top-final: top-route
	$(TOP_FLOW) finish
	cp $(TOP_RESULTS)/6_final.odb $(TOP_WORK)/final.odb
	cp $(TOP_RESULTS)/6_final.gds $(TOP_WORK)/final.gds

# ECO on the routed top, in a flow variant of its own, as for the lane. TOP_ECO_REROUTE=1 routes again
# every net that the detailed router left in its report, which stopped with DRT-1231 both times it ran
# on top-route-3. TOP_ECO_REPAIR=1 also repairs setup and hold on the routed parasitics.
TOP_ECO_REROUTE ?= 0
TOP_ECO_REPAIR ?= 0
# TOP_ECO_REPAIR_DESIGN=1 repairs slew on the routed parasitics at TOP_ECO_SLEW_MARGIN percent, and
# routes the new buffers' nets again. top-route-9 came out of detailed routing
# with three pins of two scan nets at 334 to 343 ps, against 320 ps and the flow's margin of 20%.
TOP_ECO_REPAIR_DESIGN ?= 1
TOP_ECO_SLEW_MARGIN ?= 5
# TOP_ECO_REPAIR_HOLD=1 repairs hold alone on the routed parasitics, with buffers, at 5 ps. The flow's
# final report reads one parasitics file for both corners; read per corner, top-route-9 missed hold
# at FF by 9.7 ps on a merger scan hop whose capture flop is clocked 81 ps after the launch.
TOP_ECO_REPAIR_HOLD ?= 1
# TOP_ECO_SWAPS lists Vt swaps by instance name, which hold only for the layout that they were read
# from. For top-route-7, top-signoff-3 missed hold by 2.9 ps at FF from coef_ready to the skid stage's
# read pointer, and 'hold3455 BUFx6f_ASAP7_75t_R input776 BUFx12f_ASAP7_75t_R' took both buffers on
# that path from LVT to RVT: the path then held by 0.2 ps at FF in top-signoff-4. A rebuild names its
# cells anew, so the list is empty unless given.
TOP_ECO_SWAPS ?=
# Hold swaps need no list: paths within 5 ps of a hold miss at any corner have their LVT cells taken
# to RVT while setup through each keeps 20 ps, the flow's setup margin. In the flow's session, hold
# on coef_ready read 2.2 ps better than sign-off on top-route-7.
TOP_ECO_HOLD_SWAPS ?= 1
# TOP_ECO_REPAIR_SETUP=1 repairs setup on the routed parasitics by sizing alone, at 10 ps. After
# detailed routing, top-route-10 missed setup by 2.7 ps from coef_ready to the skid stage's read pointer
# copies, whose output paths to coef_data kept 14 ps.
TOP_ECO_REPAIR_SETUP ?= 1
# Sizing could not mend those copies, so TOP_ECO_USEFUL_SKEW=1 puts a BUFx2 ahead of the clock pin of
# each register within 3 ps of a setup miss whose hold keeps 20 ps and whose launches keep 12 ps. A
# BUFx2 there delays the clock by about 14 ps at SS, and sizing then repairs the launched paths.
TOP_ECO_USEFUL_SKEW ?= 1
# Every ECO round reads the top's SDC again on its routed parasitics, so that the port budgets count
# from the mean clock arrival of the present tree, as sign-off finds it on the final layout. The
# database's SDC keeps the reference pin that the clock tree stage chose.
TOP_PORT_SDC = $(CURDIR)/constraints/kano_ed.flow.sdc
TOP_ECO_FLOW = $(TOP_FLOW) FLOW_VARIANT=eco ECO_PORT_SDC=$(TOP_PORT_SDC) ECO_REPAIR=$(TOP_ECO_REPAIR) ECO_SWAPS='$(TOP_ECO_SWAPS)' \
  ECO_REPAIR_SETUP=$(TOP_ECO_REPAIR_SETUP) ECO_SETUP_MARGIN=10 \
  ECO_USEFUL_SKEW=$(TOP_ECO_USEFUL_SKEW) ECO_SKEW_TARGET=3 ECO_SKEW_HOLD_GUARD=20 ECO_SKEW_LAUNCH_GUARD=12 \
  ECO_SKEW_BUFFER=BUFx2_ASAP7_75t_L \
  ECO_REPAIR_DESIGN=$(TOP_ECO_REPAIR_DESIGN) SLEW_MARGIN=$(TOP_ECO_SLEW_MARGIN) \
  ECO_REPAIR_HOLD=$(TOP_ECO_REPAIR_HOLD) ECO_HOLD_MARGIN=5 \
  ECO_HOLD_SWAPS=$(TOP_ECO_HOLD_SWAPS) ECO_HOLD_SWAP_MARGIN=5 ECO_HOLD_SWAP_GUARD=20
TOP_ECO_RESULTS = $(TOP_WORK)/results/asap7/kano_ed/eco

# Two more rounds mend hold alone, each on the parasitics of the round before, because a round's own
# edits change the parasitics that it read. The first round's slew buffers leave their drivers' old
# parasitics in place until routing, so in top-route-10 a merger scan hop went from +9.6 ps to -7.9 ps
# at FF. The second round repairs with buffers. In release-4 its own edits left a merger scan hop at
# -0.9 ps at FF, which OpenROAD reads on its parasitics exactly as sign-off does. A buffer repair on
# those parasitics reported the miss mended with no cell added and left a net without wires
# (FLW-0978), so the third round takes LVT cells on such paths to RVT, which keeps every connection,
# and where setup leaves no room for that (the hop's launching flop also feeds the merger's output),
# puts one buffer on the hold path: ahead of the input pin with the most setup slack through it, which
# is the capturing pin or a gate input that the endpoint's longest paths do not take, an LVT BUFx2
# where that brings hold to the margin, else an RVT one. A last round repairs slew alone at 5%, on the
# parasitics of the hold rounds: in release-5 the first round's hold buffers, placed after its slew
# repair, left the merger's out_credit D pin at 329.2 ps and its driver at 320.9 ps against 320 ps,
# and sign-off failed 'electrical' on those two pins alone. The views read the last round.
TOP_HOLD_FLOW = $(TOP_FLOW) FLOW_VARIANT=eco_slew
TOP_HOLD_RESULTS = $(TOP_WORK)/results/asap7/kano_ed/eco_slew

top-eco: top-final
	mkdir -p $(TOP_ECO_RESULTS) $(TOP_WORK)/logs/asap7/kano_ed/eco $(TOP_WORK)/reports/asap7/kano_ed/eco
	cp $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/
	rm -f $(TOP_WORK)/reports/asap7/kano_ed/eco/eco_drc.rpt
	flow/lib/eco_run.sh $(TOP_WORK)/logs/asap7/kano_ed/eco/6_eco_run.log 4 \
	  $(TOP_ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/lib/eco.tcl RUN_LOG_NAME_STEM=6_eco \
	  ECO_SLOW_SPEF=$(TOP_RESULTS)/6_final.spef ECO_FAST_SPEF=$(TOP_RESULTS)/6_final.spef \
	  ECO_BASE_DRC_REPORT=$(TOP_WORK)/reports/asap7/kano_ed/base/5_route_drc.rpt \
	  ECO_DRC_REPORT=$(if $(filter 1,$(TOP_ECO_REROUTE)),$(TOP_WORK)/reports/asap7/kano_ed/base/5_route_drc.rpt)
	flow/lib/route_clean.sh $(TOP_WORK)/reports/asap7/kano_ed/eco/eco_drc.rpt
	$(TOP_ECO_FLOW) do-6_report do-gds
	flow/lib/clock_rules_kept.sh $(TOP_RESULTS)/6_final.def $(TOP_ECO_RESULTS)/6_final.def
	$(MAKE) --no-print-directory top-eco-hold

# The last round also takes RVT cells to LVT on paths within 5 ps of a setup miss, while hold through
# each keeps 5 ps, the margin of the hold rounds. In top-route-12 the hold rounds' pin buffer on the
# skid stage's read pointer (a BUFx2 behind an AOI21x1 in RVT, 38 ps at SS) took setup from
# coef_ready from +33.5 to -0.6 ps, and sign-off read -2.1 ps. The OR3 on that path lies on a branch
# that the hold path does not use (8.2 ps of hold through it, 3.8 ps at the pin).
TOP_SLEW_ROUND_SWAPS ?= ECO_SETUP_SWAPS=1 ECO_SETUP_SWAP_MARGIN=5 ECO_SETUP_SWAP_GUARD=5

top-eco-hold:
	$(MAKE) --no-print-directory top-hold-round HOLD_FROM=eco HOLD_VARIANT=eco_hold \
	  HOLD_ARGS='ECO_REPAIR_HOLD=1 ECO_HOLD_MARGIN=5'
	$(MAKE) --no-print-directory top-hold-round HOLD_FROM=eco_hold HOLD_VARIANT=eco_hold_2 \
	  HOLD_ARGS='ECO_HOLD_SWAPS=1 ECO_HOLD_SWAP_MARGIN=5 ECO_HOLD_SWAP_GUARD=20 ECO_HOLD_MARGIN=5 ECO_HOLD_PIN_BUFFER=BUFx2_ASAP7_75t_L,BUFx2_ASAP7_75t_R ECO_HOLD_PIN_ALONG_PATH=1'
	$(MAKE) --no-print-directory top-hold-round HOLD_FROM=eco_hold_2 HOLD_VARIANT=eco_slew \
	  HOLD_ARGS='ECO_REPAIR_DESIGN=1 SLEW_MARGIN=5 $(TOP_SLEW_ROUND_SWAPS)'
	cp $(TOP_HOLD_RESULTS)/6_final.odb $(TOP_WORK)/final.odb
	cp $(TOP_HOLD_RESULTS)/6_final.gds $(TOP_WORK)/final.gds

top-hold-round:
	mkdir -p $(TOP_WORK)/results/asap7/kano_ed/$(HOLD_VARIANT) $(TOP_WORK)/logs/asap7/kano_ed/$(HOLD_VARIANT) \
	  $(TOP_WORK)/reports/asap7/kano_ed/$(HOLD_VARIANT)
	cp $(TOP_WORK)/results/asap7/kano_ed/$(HOLD_FROM)/6_final.odb $(TOP_WORK)/results/asap7/kano_ed/$(HOLD_FROM)/6_final.sdc \
	  $(TOP_WORK)/results/asap7/kano_ed/$(HOLD_VARIANT)/
	rm -f $(TOP_WORK)/reports/asap7/kano_ed/$(HOLD_VARIANT)/eco_drc.rpt
	flow/lib/eco_run.sh $(TOP_WORK)/logs/asap7/kano_ed/$(HOLD_VARIANT)/6_eco_run.log 4 \
	  $(TOP_FLOW) FLOW_VARIANT=$(HOLD_VARIANT) ECO_PORT_SDC=$(TOP_PORT_SDC) ECO_REPAIR=0 $(HOLD_ARGS) \
	  run RUN_SCRIPT=$(CURDIR)/flow/lib/eco.tcl RUN_LOG_NAME_STEM=6_eco \
	  ECO_SLOW_SPEF=$(TOP_WORK)/results/asap7/kano_ed/$(HOLD_FROM)/6_final.spef \
	  ECO_FAST_SPEF=$(TOP_WORK)/results/asap7/kano_ed/$(HOLD_FROM)/6_final.spef \
	  ECO_BASE_DRC_REPORT=$(TOP_WORK)/reports/asap7/kano_ed/$(HOLD_FROM)/eco_drc.rpt
	flow/lib/route_clean.sh $(TOP_WORK)/reports/asap7/kano_ed/$(HOLD_VARIANT)/eco_drc.rpt
	$(TOP_FLOW) FLOW_VARIANT=$(HOLD_VARIANT) do-6_report do-gds
	flow/lib/clock_rules_kept.sh $(TOP_WORK)/results/asap7/kano_ed/$(HOLD_FROM)/6_final.def \
	  $(TOP_WORK)/results/asap7/kano_ed/$(HOLD_VARIANT)/6_final.def


# The last round's database merged again with the lane's present layout. This serves a lane whose
# abstract (LEF) has not changed since the top was routed: placement and routing stay, and only the
# cells inside the lane macro change.
top-remerge:
	$(TOP_HOLD_FLOW) do-gds
	cp $(TOP_HOLD_RESULTS)/6_final.gds $(TOP_WORK)/final.gds

TOP_CHECK_DB ?= $(TOP_WORK)/placed.odb

top-check-floorplan:
	LEVEL=kano_ed DB=$(TOP_CHECK_DB) PIN_ORDER=constraints/kano_ed.pins SETTINGS=flow/kano_ed/config.mk \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/check_floorplan.tcl

top-clean:
	rm -rf $(TOP_WORK)/logs $(TOP_WORK)/objects $(TOP_WORK)/reports $(TOP_WORK)/results
	rm -f $(TOP_WORK)/synth.v $(TOP_WORK)/placed.odb $(TOP_WORK)/final.odb $(TOP_WORK)/final.gds

# Timing of one stage's database at the slow corner: make top-timing REPORT_STAGE=3_place
top-timing:
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/lib/timing_report.tcl REPORT_STAGE=$(REPORT_STAGE) \
	  RUN_LOG_NAME_STEM=timing_$(REPORT_STAGE)

# Clock arrival by region at the slow corner: make top-clock-report REPORT_STAGE=4_cts
top-clock-report:
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/lib/clock_report.tcl REPORT_STAGE=$(REPORT_STAGE) \
	  RUN_LOG_NAME_STEM=clock_$(REPORT_STAGE)

# How long scan_en must settle before a clock edge, on the final top, for the integration notes
top-scan-settle:
	$(TOP_FLOW) FLOW_VARIANT=eco_slew run RUN_SCRIPT=$(CURDIR)/flow/lib/scan_enable_settle.tcl REPORT_STAGE=6_final \
	  RUN_LOG_NAME_STEM=scan_settle
