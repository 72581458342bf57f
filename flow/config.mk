# Layout flow settings for Tavistock-MD, by stage

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# design
export DESIGN_NAME = tavistock
export DESIGN_NICKNAME = tavistock
export PLATFORM = asap7

# Libraries: LVT first, since it gives the flops and clock buffers
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
MACRO_NAMES = fakeram_256x64 fakeram_256x128 fakeregfile_64x64
MACRO_LIBS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# The fake memories ship no layout
export GDS_ALLOW_EMPTY = fake.*

# constraints: the functional mode with scan_en free, and after the tree the
# scan shift mode beside it (flow/modes.tcl)
export SDC_FILE = $(PROJECT_DIR)/constraints/tavistock_func.sdc
export FLOW_SDC = $(SDC_FILE)
export FLOW_SHIFT_SDC = $(PROJECT_DIR)/constraints/tavistock_shift.sdc
export FLOW_SCAN_FREE = 1

# floorplan: 1.5:1, long edges north and south. The core holds the scan
# netlist's cells, taps and macros (about 18,140 um2) at 54%: 224.478 x 149.58
# um, 4,157 sites by 554 rows, with four rows of margin to the die.
export DIE_AREA = 0 0 226.638 151.74
export CORE_AREA = 1.08 1.08 225.558 150.66
# pins: each signal pin where release 1.0's first layout put it (pins.tcl
# placed them), so that every level keeps that abstract
export FOOTPRINT_TCL = $(FLOW_DIR)/pins_released.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export REMOVE_ABC_BUFFERS = 0

# macros
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACE_HALO = 1.0 1.0
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0

# taps and grid
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_check.tcl

# routing layers: signals on M1 to M7, M8 and M9 carry only the grid
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/port_buffers.tcl
# timing repair must leave every port its buffer
export FLOW_KEEP_PORT_BUFFERS = 1
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.66
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_report.tcl

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
# Hold is repaired to 18 ps in the flow, which reads about 13 ps at sign-off.
# A chip's flat timing reads a block's internal hold a few ps worse than the
# block alone, so 10 ps (7.9 at sign-off) left too little for integration.
export HOLD_SLACK_MARGIN = 18
export SETUP_SLACK_MARGIN = 0

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/modes.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_report.tcl

# final report needs resistance on the grid layers
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_pre.tcl
