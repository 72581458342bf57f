# Team tools for synthesis and layout; the rest of the flow names none of them

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# synthesis
SYNTH_EXE ?= gatesyn
SYNTH_SCRIPT := $(TOOLS_DIR)/synth.tcl
SYNTH_VT_LIST ?= LVT RVT
SYNTH_CLOCK_GATE ?= ICGx1_ASAP7_75t_L

# Cells synthesis may not pick: sub-x1 drives crowd the rows, DFFHQx4 and the
# falling-edge flops have no scan twin, and only one clock gate size is used.
SYNTH_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* SDF* DHL* DLL* \
                  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*

# run a synthesis script: $(call synth_run,ARGS)
synth_run = $(SYNTH_EXE) $(SYNTH_SCRIPT) $(1)

# layout: the stock flow runs on this executable
PNR_EXE ?= $(shell command -v laypnr)

# batch Tcl in the layout tool: $(call pnr_run,SCRIPT)
pnr_run = $(PNR_EXE) -exit -no_init -threads $(NUM_CORES) $(1)

# pictures are drawn by the open tool, which reads DEF only
VIEW_EXE ?= $(shell command -v openroad)

# Messages that mean a constraint named nothing
SYNTH_UNMATCHED := SDC-002
PNR_UNMATCHED := STA-0349|STA-0363|STA-0366|STA-0471

# Messages that mean a constraint lost the objects that it named: an
# exception dropped with its last object, or left out when written
PNR_DROPPED := STA-3294|STA-3158

# The speed grade's synthesis may also take SLVT cells
G1200_TOOL_VARS := SYNTH_VT_LIST="LVT RVT SLVT"
