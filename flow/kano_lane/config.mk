export DESIGN_NAME = kano_lane
export PLATFORM = asap7

LANE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(LANE_DIR)/../..)

# SOURCES
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/lane/*.sv $(PROJECT_DIR)/rtl/common/*.sv))
export SDC_FILE ?= $(PROJECT_DIR)/constraints/kano_lane.flow.sdc
export CONSTRAINTS_DIR = $(PROJECT_DIR)/constraints
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# CORNERS
# The SRAMs have a typical view only, which stands in at both corners.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(LANE_DIR)/setup.tcl

# SYNTHESIS
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 943

# The stock full-adder map and the generic ABC pass inside synth leave slow
# carry chains at this period, so both are dropped. ABC_AREA stays off because
# its script grows the area by about half and the outline is fixed at 52%.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# FLOORPLAN
export CORE_UTILIZATION = 52
# The width of release 1.1 keeps the top's spine as long as before, so the growth goes into the height.
export CORE_ASPECT_RATIO = 0.94
# The core of 118.80 x 114.48 um (424 rows of 0.27 um, 275 steps of 0.432 um), frozen for chip integration.
# It keeps the width that 52% gave for the release 1.1 netlist, and its rows hold the present netlist
# (7,084.2 um2 of cells, spares and SRAMs at the floorplan) at 52.1%.
export LANE_CORE_ROWS = 424
export LANE_CORE_STEPS = 275
export CORE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(LANE_DIR)/outline.tcl
export FOOTPRINT_TCL = $(LANE_DIR)/floorplan.tcl
# The pins are placed from the pin order file, which is also handed to chip integration. make does not
# track it: after a change, start again from the floorplan (make lane-clean-floorplan).
export PIN_ORDER_FILE = $(CONSTRAINTS_DIR)/kano_lane.pins
export POST_FLOORPLAN_TCL = $(LANE_DIR)/scan_swap.tcl
export PDN_TCL = $(LANE_DIR)/pdn.tcl

# SPARE CELLS
# A 4 x 4 grid of clusters, each with a tie cell and 20 spares, placed after the grid so that they
# count in the starting utilization. SPARE_REACH bounds the distance from any row to a cluster.
export SPARE_GRID = 4 4
export SPARE_REACH = 25
export SPARE_CELLS = SDFHx1_ASAP7_75t_L 3 XOR2x2_ASAP7_75t_R 1 AOI22x1_ASAP7_75t_R 1 OAI22x1_ASAP7_75t_R 1 \
                     AOI21x1_ASAP7_75t_R 1 OAI21x1_ASAP7_75t_R 1 NAND2x1_ASAP7_75t_R 3 NOR2x1_ASAP7_75t_R 3 \
                     BUFx4f_ASAP7_75t_R 3 INVx2_ASAP7_75t_R 3
export SPARE_TIE_CELL = TIELOx1_ASAP7_75t_R
export POST_PDN_TCL = $(LANE_DIR)/spares.tcl

# SRAM keep-outs
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_PLACE_HALO = $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y)

# PLACEMENT
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(LANE_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL = $(LANE_DIR)/supply.tcl

# CLOCK TREE
# SDC_FILE is no longer set after the tree, so the SDC goes under a name of
# its own for clock.tcl.
export PRE_CTS_TCL = $(LANE_DIR)/clock.tcl
export POST_CTS_TCL = $(LANE_DIR)/clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LANE_SDC_FILE = $(SDC_FILE)

# Hold inside the lane reads a few ps worse in flat timing with the top, so it
# is repaired with 10 ps to spare.
export HOLD_SLACK_MARGIN = 10

# Setup after the tree is repaired with 20 ps to spare, because lane-route-12 lost 15.2 ps between the
# tree (+4.6 ps) and detailed routing (-10.58 ps).
export SETUP_SLACK_MARGIN = 20

# ROUTING
export MIN_CLK_ROUTING_LAYER = M5
export MAX_ROUTING_LAYER = M6
