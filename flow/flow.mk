# Synthesis and layout targets. Every stage is redone when the content of its
# inputs changes: each has a stamp file holding the hashes of its inputs, and
# the stamp is rewritten only when that text differs.

FLOW_MK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR ?= $(abspath $(FLOW_MK_DIR)/..)
include $(PROJECT_DIR)/tools/flow.mk

NUM_CORES ?= 6
export NUM_CORES
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

BUILD_DIR := $(PROJECT_DIR)/build
SYNTH_DIR := $(BUILD_DIR)/synth
FLOW_WORK := $(BUILD_DIR)/flow
STAMP_DIR := $(BUILD_DIR)/stamps
RESULTS := $(FLOW_WORK)/results/asap7/tavistock/base
REPORTS := $(FLOW_WORK)/reports/asap7/tavistock/base
LOGS := $(FLOW_WORK)/logs/asap7/tavistock/base

TOP := tavistock
FUNC_SDC := $(PROJECT_DIR)/constraints/tavistock_func.sdc
SHIFT_SDC := $(PROJECT_DIR)/constraints/tavistock_shift.sdc
FLOW_CONFIG := $(FLOW_MK_DIR)/config.mk
# every file of the settings, for the stamps and the floorplan check; a
# speed grade's settings include 1.0's
FLOW_CONFIG_FILES := $(sort $(FLOW_MK_DIR)/config.mk $(FLOW_CONFIG))

# sources: every module file in rtl/, unless a list is given
SYNTH_SOURCES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))

MACRO_NAMES := fakeram_256x64 fakeram_256x128 fakeregfile_64x64
SYNTH_ENV := PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) \
    SYNTH_VT_LIST="$(SYNTH_VT_LIST)" \
    MACRO_LIBS="$(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)" \
    TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    SC_LEF="$(foreach vt,$(SYNTH_VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt:%VT=%)_1x_220121a.lef)" \
    ADDITIONAL_LEFS="$(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)" \
    SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) \
    $(if $(SYNTH_EFFORT),SYNTH_EFFORT=$(SYNTH_EFFORT))

# The platform sets its own list, so ours goes on the command line
FLOW_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDFL* SDFHx4* ICG* DFFHQx4* DFFL* DHL* DLL*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) FLOW_HOME=$(FLOW_HOME) \
    NUM_CORES=$(NUM_CORES) OPENROAD_EXE=$(PNR_EXE) \
    DONT_USE_CELLS="$(FLOW_DONT_USE)"

# scripts of each stage, so that a change redoes that stage and the later ones
FLOORPLAN_SCRIPTS := $(addprefix $(FLOW_MK_DIR)/,scan_swap.tcl floorplan_post_1200.tcl pins_released.tcl pins_compact.tcl \
    floorplan.tcl tapcell.tcl pdn.tcl pdn_check.tcl)
PLACE_SCRIPTS := $(addprefix $(FLOW_MK_DIR)/,scan_stitch.tcl port_buffers.tcl place_report.tcl)
CTS_SCRIPTS := $(addprefix $(FLOW_MK_DIR)/,cts_pre.tcl cts_post.tcl modes.tcl) $(FUNC_SDC) $(SHIFT_SDC)
ROUTE_SCRIPTS := $(addprefix $(FLOW_MK_DIR)/,modes.tcl route_report.tcl) $(FUNC_SDC) $(SHIFT_SDC)
GDS_SCRIPTS := $(addprefix $(FLOW_MK_DIR)/,final_pre.tcl)

# Each stage's written constraints keep every exception of the functional
# ones, object by object from the first stage on, and no stage log tells of
# a constraint that named nothing or lost its objects. The shift mode is
# never written to a stage file, so an exception there fails the check.
STAGE_CHECK = python3 $(PROJECT_DIR)/scripts/stage_sdc_exceptions.py \
    --constraints $(FUNC_SDC) --other-mode $(SHIFT_SDC) \
    --messages '$(PNR_UNMATCHED)|$(PNR_DROPPED)' --reference $(RESULTS)/1_synth.sdc
STAGE_SDC := 1_synth.sdc 2_1_floorplan.sdc 2_floorplan.sdc 3_place.sdc 4_cts.sdc \
    5_1_grt.sdc 5_route.sdc 6_1_fill.sdc 6_final.sdc

# stage check: $(call check_stage,LOG PREFIX,SDC FILES). A failed check
# removes the stage's target, so that the next run does not pass over it.
check_stage = $(STAGE_CHECK) $(addprefix $(RESULTS)/,$(2)) --log $(LOGS)/$(1)_*.log || { rm -f $@; exit 1; }

# stamp: $(call stamp_rule,NAME,FILES,TEXT). The new text has the shell's
# process number in its name, since two makes can check one stamp at once.
define stamp_rule
$(STAMP_DIR)/$(1).sha: $(2) FORCE
	@mkdir -p $(STAMP_DIR)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.$$$$$$$$.new; \
	if cmp -s $$@.$$$$$$$$.new $$@; then rm $$@.$$$$$$$$.new; else mv $$@.$$$$$$$$.new $$@; echo "$(1): inputs changed"; fi
endef

.PHONY: synth floorplan place cts route gds ci-flow check-floorplan check-power-sources FORCE
FORCE:

# synthesis
$(eval $(call stamp_rule,synth,$(SYNTH_SOURCES) $(SYNTH_SCRIPT) $(FUNC_SDC) $(PROJECT_DIR)/tools/flow.mk,$(SYNTH_ENV)))

$(SYNTH_DIR)/$(TOP).v: $(STAMP_DIR)/synth.sha
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	printf '%s\n' $(SYNTH_SOURCES) > $(SYNTH_DIR)/files.f
	env $(SYNTH_ENV) $(call synth_run,$(TOP) $(SYNTH_DIR) $(SYNTH_DIR)/files.f $(FUNC_SDC)) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -40 $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	@if grep -E '$(SYNTH_UNMATCHED)' $(SYNTH_DIR)/synth.log; then \
	    echo "synth: a constraint names nothing or fails"; rm -f $@; exit 1; fi
	python3 $(PROJECT_DIR)/scripts/cell_counts.py $(SYNTH_DIR)/cell_usage.txt > $(SYNTH_DIR)/cell_counts.txt
	cat $(SYNTH_DIR)/cell_counts.txt

synth: $(SYNTH_DIR)/$(TOP).v

# floorplan: netlist into the stock flow, then floorplan, macros, taps and grid
$(eval $(call stamp_rule,floorplan,$(SYNTH_DIR)/$(TOP).v $(FUNC_SDC) $(FLOW_CONFIG_FILES) $(FLOORPLAN_SCRIPTS),floorplan $(FLOW_DONT_USE)))

$(RESULTS)/2_floorplan.odb: $(STAMP_DIR)/floorplan.sha
	rm -rf $(RESULTS) $(REPORTS) $(LOGS)
	@# the later stages' results are gone, so their stamps go too, even where
	@# their inputs come out the same
	rm -f $(addprefix $(STAMP_DIR)/,place.sha cts.sha route.sha gds.sha)
	mkdir -p $(RESULTS)
	cp $(SYNTH_DIR)/$(TOP).v $(RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	$(call check_stage,1,1_synth.sdc)
	$(ORFS) do-floorplan
	$(call check_stage,2,2_1_floorplan.sdc 2_floorplan.sdc)

floorplan: $(RESULTS)/2_floorplan.odb

# placement: first placement, scan stitching, timing-driven placement, repair, legalizing
$(eval $(call stamp_rule,place,$(RESULTS)/2_floorplan.odb $(FLOW_CONFIG_FILES) $(PLACE_SCRIPTS),place))

$(RESULTS)/3_place.odb: $(STAMP_DIR)/place.sha
	$(ORFS) do-place
	$(call check_stage,3,3_place.sdc)

place: $(RESULTS)/3_place.odb

# clock tree
$(eval $(call stamp_rule,cts,$(RESULTS)/3_place.odb $(FLOW_CONFIG_FILES) $(CTS_SCRIPTS),cts))

$(RESULTS)/4_cts.odb: $(STAMP_DIR)/cts.sha
	$(ORFS) do-cts
	$(call check_stage,4,4_cts.sdc)

cts: $(RESULTS)/4_cts.odb

# routing
$(eval $(call stamp_rule,route,$(RESULTS)/4_cts.odb $(FLOW_CONFIG_FILES) $(ROUTE_SCRIPTS),route))

$(RESULTS)/5_route.odb: $(STAMP_DIR)/route.sha
	$(ORFS) do-route
	$(call check_stage,5,5_1_grt.sdc 5_route.sdc)

route: $(RESULTS)/5_route.odb

# final database, DEF and GDS
$(eval $(call stamp_rule,gds,$(RESULTS)/5_route.odb $(FLOW_CONFIG_FILES) $(GDS_SCRIPTS),gds))

$(RESULTS)/6_final.gds: $(STAMP_DIR)/gds.sha
	$(ORFS) do-finish
	$(call check_stage,6,6_1_fill.sdc 6_final.sdc)
	$(ORFS) do-gds
	mkdir -p $(FLOW_WORK)/final
	cp $(RESULTS)/6_final.def $(FLOW_WORK)/final/$(TOP).def
	cp $(RESULTS)/6_final.gds $(FLOW_WORK)/final/$(TOP).gds
	cp $(RESULTS)/power_sources.toml $(FLOW_WORK)/final/power_sources.toml

gds: $(RESULTS)/6_final.gds check-power-sources

# The [power] feed points of the sign-off configuration are a copy of the
# list that the grid step writes, so a moved grid or outline stops here
check-power-sources: $(RESULTS)/2_floorplan.odb
	python3 $(PROJECT_DIR)/scripts/power_sources_match.py $(RESULTS)/power_sources.toml $(PROJECT_DIR)/$(SIGNOFF_CONFIG)

# Floorplan and scan targets of both databases. Each level's starting
# utilization is its own: 54% for 1.0 and the levels that keep its outline.
STARTING_UTILIZATION ?= 54
check_floorplan = \
    env CHECK_STAGE=floorplan CHECK_DB=$(RESULTS)/2_floorplan.odb FLOW_CONFIG="$(FLOW_CONFIG_FILES)" \
        STARTING_UTILIZATION=$(STARTING_UTILIZATION) $(call pnr_run,$(PROJECT_DIR)/scripts/check_floorplan.tcl) && \
    env CHECK_STAGE=place CHECK_DB=$(RESULTS)/3_place.odb FLOW_CONFIG="$(FLOW_CONFIG_FILES)" \
        STARTING_UTILIZATION=$(STARTING_UTILIZATION) $(call pnr_run,$(PROJECT_DIR)/scripts/check_floorplan.tcl)

# CI: through placement, then the floorplan and scan targets
check-floorplan: $(RESULTS)/3_place.odb
	$(check_floorplan)

# The same targets on the databases as they are, with nothing rebuilt, so
# that a changed database is judged as it stands
.PHONY: check-floorplan-db
check-floorplan-db:
	$(check_floorplan)

ci-flow: check-floorplan check-power-sources

# The stage check on every stage file and log as they are, with nothing
# rebuilt. STAGE_ALLOW names a known loss of the frozen 1.0 layout, which
# the check lists with its reason.
.PHONY: check-stage-sdc-db
check-stage-sdc-db:
	$(STAGE_CHECK) $(addprefix --allow ,$(STAGE_ALLOW)) $(addprefix $(RESULTS)/,$(STAGE_SDC)) --log $(LOGS)/[1-6]_*.log
