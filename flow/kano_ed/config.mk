export DESIGN_NAME = kano_ed
export PLATFORM = asap7

TOP_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(TOP_DIR)/../..)

# SOURCES
export VERILOG_FILES ?= $(PROJECT_DIR)/rtl/kano_ed.sv \
                        $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.sv $(PROJECT_DIR)/rtl/common/*.sv))
export CONSTRAINTS_DIR = $(PROJECT_DIR)/constraints
export SDC_FILE = $(CONSTRAINTS_DIR)/kano_ed.flow.sdc
export TOP_SDC = $(SDC_FILE)

# LANE VIEWS
export LANE_VIEWS ?= $(PROJECT_DIR)/build/kano_lane/results/asap7/kano_lane/eco
export ADDITIONAL_LEFS = $(LANE_VIEWS)/kano_lane.lef
export ADDITIONAL_LIBS = $(LANE_VIEWS)/kano_lane_slow.lib
export ADDITIONAL_GDS = $(LANE_VIEWS)/6_final.gds

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LANE_VIEWS)/kano_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LANE_VIEWS)/kano_lane_fast.lib
export LAYER_PARASITICS_FILE = $(TOP_DIR)/setup.tcl

# SYNTHESIS
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 943
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# FLOORPLAN
export CHANNEL_WIDTH = 12
# The regions span the core's height, so the taller lane of the slack arbitration narrowed them. At 40%
# the west region of 19.87 um was 97% full with its via stack column and rail end fill, and detailed
# placement could not place a dispatcher flop (DPL-0017, first top-grants-1 placement).
export REGION_UTILIZATION = 37
export PRE_FLOORPLAN_TCL = $(TOP_DIR)/outline.tcl
export FOOTPRINT_TCL = $(TOP_DIR)/floorplan.tcl
# The pins are placed from the pin order file, which is also handed to chip integration. make does not
# track it: after a change, start the top again (make top-clean).
export PIN_ORDER_FILE = $(CONSTRAINTS_DIR)/kano_ed.pins
export MACRO_ROWS_HALO_X = 0.54
# The lane grid keeps the standard cell grid 0.5 um from each lane, so the rail next to a lane's
# north or south edge had no via stacks. Rows stop 0.54 um short, and every rail they use has stacks.
export MACRO_ROWS_HALO_Y = 0.54
# The place stage loses MACRO_ROWS_HALO_X, and place.tcl needs it for the spine crossings.
export LANE_HALO_X = $(MACRO_ROWS_HALO_X)
export POST_TAPCELL_TCL = $(TOP_DIR)/entries.tcl
export PDN_TCL = $(TOP_DIR)/pdn.tcl
# Longest rail run past its last stack, in the regions and in the channels between lanes
export RAIL_END_LIMIT = 3.2
export RAIL_END_LIMIT_CHANNEL = 8.2

# SPARE CELLS
# A column of six clusters in each region and one at each crossing of two channels, each with a tie
# cell and 15 spares, placed after the grid so that they keep out of the stack columns. The regions
# keep the widths that their own cells give. With the spares counted in, the east region took one step
# more in top-place-spares-1, and global placement then left 108 port buffers over 20 um from their
# ports, against 46 without, and setup at -190.8 ps.
export SPARE_REGION_GRID = 1 6
export SPARE_REACH = 25
export SPARE_CELLS = SDFHx1_ASAP7_75t_L 2 XOR2x2_ASAP7_75t_R 1 AOI22x1_ASAP7_75t_R 1 OAI22x1_ASAP7_75t_R 1 \
                     AOI21x1_ASAP7_75t_R 1 OAI21x1_ASAP7_75t_R 1 NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 \
                     BUFx4f_ASAP7_75t_R 2 INVx2_ASAP7_75t_R 2
export SPARE_TIE_CELL = TIELOx1_ASAP7_75t_R
export POST_PDN_TCL = $(TOP_DIR)/spares.tcl

# PLACEMENT
# Timing-driven placement buffers long nets on a straight line across the lanes before place.tcl can
# route them through the spine, so placement is driven by wire length and routability alone.
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(TOP_DIR)/place.tcl
export POST_RESIZE_TCL = $(TOP_DIR)/resize.tcl
# The place stage loses FILL_CELLS, and stacks.tcl fills the via stack columns with them.
export STACK_FILL_CELLS = $(FILL_CELLS)
export PRE_DETAIL_PLACE_TCL = $(TOP_DIR)/fences.tcl

# CLOCK TREE
export MIN_CLK_ROUTING_LAYER = M5
# Wire delay is the same at every corner and cell delay is not, so a tree balanced at SS with long
# wires on some branches falls apart at FF. The first trees had a 43 fF wire of 113 ps between two
# delay buffers and leaf nets of 130 ps in the tall regions, and the register and clock gate branches
# ended 150 ps apart at FF. Short buffer distances and small clusters keep every branch cell-dominated.
export CTS_BUF_DISTANCE = 40
export CTS_CLUSTER_DIAMETER = 20
# Leaves of 20 registers and more still carried 30 fF wires of 65 ps at FF at the port registers.
export CTS_CLUSTER_SIZE = 10
export SKIP_CTS_REPAIR_TIMING = 1
# Sign-off read 13 ps less setup than the flow on coef_data, and slew up to 25% over the limit on nets
# that repair had left just under it, so repair keeps a margin on both. At a slew margin of 10%,
# top-signoff-4 still read 325.6 ps against 320 on two scan nets from merger flops: the routed nets
# came out 13% slower than the flow's estimate, so the margin is 20%.
export SETUP_SLACK_MARGIN = 20
export SLEW_MARGIN = 20
export PRE_CTS_TCL = $(TOP_DIR)/clock.tcl
export POST_CTS_TCL = $(TOP_DIR)/clock.tcl
# At a hold margin of 10 ps, top-signoff-3 missed hold at FF by 2.9 ps on coef_ready to the skid
# stage's read pointer: sign-off read 12.9 ps less than the flow on that path. A margin of 20 ps took
# 7,375 hold buffers in place of 902, most on scan paths, and global routing of top-route-8 overflowed
# where 472 of them stood in the west region's densest 20 um. The margin stays at 10 ps.
export HOLD_SLACK_MARGIN = 10

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(TOP_DIR)/route.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# The router's count stood still after its seventh pass in top-route-3, and the stubborn-tile passes
# would have run to pass 64. It stops at pass 8, and the ECO stage reroutes the nets that it leaves.
export DETAILED_ROUTE_END_ITERATION = 8
