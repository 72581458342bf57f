# Layout flow settings for the speed grade 1200 (clk at 833.3 ps): 1.0's
# settings, with the changes below

include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/config.mk

# the speed grade's constraints
export SDC_FILE = $(PROJECT_DIR)/constraints/tavistock_1200_func.sdc
export FLOW_SDC = $(SDC_FILE)

# SLVT joins the libraries, so that repair can swap the slowest cells of a
# late path; the share stays under the specification's 28% (make check-slvt)
export ASAP7_USE_VT = LVT RVT SLVT

# floorplan: the result queue is held beside its pins on the east edge
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan_post_1200.tcl
