# Layout flow settings for the compact derivative (release 1.3): 1.0's
# settings, with the changes below

include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/config.mk

# floorplan: 1.5:1, long edges north and south, the largest die on the site
# and row grid under 27,500 um2. The core is 200.772 x 133.11 um (3,718
# sites by 493 rows) with 1.0's four rows of margin, so 1.1's scan netlist
# starts at about 68%.
export DIE_AREA = 0 0 202.932 135.27
export CORE_AREA = 1.08 1.08 201.852 134.19

# 1.0's pins on their edges and in their order, scaled to this die
export FOOTPRINT_TCL = $(FLOW_DIR)/pins_compact.tcl

# placement: the cells after repair cover about 63% of the free rows
export PLACE_DENSITY = 0.70

# Scan chains walk each clock gate's flops in a run, so that few hops cross
# two branches of the clock tree and need hold buffers
export SCAN_ORDER = gate
