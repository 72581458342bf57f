# Release 1.1: the channel change as a functional ECO on the released layout.
# The base sources stay as they are; the patches below make a copy of them.

ECO_ROOT := $(PROJECT_DIR)/eco
ECO_BUILD := $(BUILD_DIR)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard $(ECO_ROOT)/*.patch))
ECO_BASE_SOURCES := $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv $(PROJECT_DIR)/tb/*.sv $(PROJECT_DIR)/tb/models/*.sv \
    $(PROJECT_DIR)/model/*.py $(PROJECT_DIR)/tests/*/*.sv $(PROJECT_DIR)/tests/*/*.vlt))

.PHONY: eco-src

# patched copy of the RTL, bench and model, with the bench's cases written
# by the patched model
$(eval $(call stamp_rule,eco_src,$(ECO_PATCHES) $(ECO_BASE_SOURCES),eco source))

$(ECO_SRC)/design.json: $(STAMP_DIR)/eco_src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r $(PROJECT_DIR)/rtl $(PROJECT_DIR)/tb $(PROJECT_DIR)/model $(ECO_SRC)/
	cd $(PROJECT_DIR)/tests && cp -r gate power scan xcheck formal $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	@if find $(ECO_SRC) -name '*.rej' -o -name '*.orig' | grep .; then echo "eco: a patch left rejects"; exit 1; fi
	python3 $(ECO_SRC)/model/gen_cases.py --out $(ECO_SRC)/tests/cases > $(ECO_BUILD)/gen_cases.log
	cp $(ECO_ROOT)/design.json $@

eco-src: $(ECO_SRC)/design.json

# Synthesis of the patched RTL, as the release's
ECO_SYNTH := $(ECO_BUILD)/synth
ECO_SYNTH_SOURCES = $(sort $(wildcard $(ECO_SRC)/rtl/*.sv))
$(eval $(call stamp_rule,eco_synth,$(ECO_ROOT)/rtl.patch $(SYNTH_SOURCES) $(SYNTH_SCRIPT) $(FUNC_SDC) $(PROJECT_DIR)/tools/flow.mk,$(SYNTH_ENV)))

$(ECO_SYNTH)/$(TOP).v: $(STAMP_DIR)/eco_synth.sha $(ECO_SRC)/design.json
	rm -rf $(ECO_SYNTH)
	mkdir -p $(ECO_SYNTH)
	printf '%s\n' $(ECO_SYNTH_SOURCES) > $(ECO_SYNTH)/files.f
	env $(SYNTH_ENV) $(call synth_run,$(TOP) $(ECO_SYNTH) $(ECO_SYNTH)/files.f $(FUNC_SDC)) > $(ECO_SYNTH)/synth.log 2>&1 \
	    || { tail -40 $(ECO_SYNTH)/synth.log; rm -f $@; exit 1; }
	@if grep -E '$(SYNTH_UNMATCHED)' $(ECO_SYNTH)/synth.log; then \
	    echo "eco synth: a constraint names nothing or fails"; rm -f $@; exit 1; fi
	python3 $(PROJECT_DIR)/scripts/cell_counts.py $(ECO_SYNTH)/cell_usage.txt > $(ECO_SYNTH)/cell_counts.txt

eco-synth: $(ECO_SYNTH)/$(TOP).v

# The patch: cells, nets and connections that the patched netlist adds to
# the released layout
ECO_PATCH := $(ECO_BUILD)/patch
ECO_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
ECO_LIBERTY := $(foreach vt,L R SL,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
        AO_$(vt)VT_SS_nldm_211120.lib.gz OA_$(vt)VT_SS_nldm_211120.lib.gz SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
        INVBUF_$(vt)VT_SS_nldm_220122.lib.gz SEQ_$(vt)VT_SS_nldm_220123.lib))

$(ECO_PATCH)/patch.tcl: $(ECO_SYNTH)/$(TOP).v $(SYNTH_DIR)/$(TOP).v $(RESULTS)/6_final.v $(ECO_ROOT)/patch.py
	rm -rf $(ECO_PATCH)
	mkdir -p $(ECO_PATCH)
	python3 $(ECO_ROOT)/patch.py --base $(SYNTH_DIR)/$(TOP).v --patched $(ECO_SYNTH)/$(TOP).v \
	    --layout $(RESULTS)/6_final.v --lef $(ECO_LEFS) --macros $(MACRO_NAMES) --liberty $(ECO_LIBERTY) \
	    --tcl $@.new --summary $(ECO_PATCH)/summary.json
	mv $@.new $@

eco-patch: $(ECO_PATCH)/patch.tcl

# The layout ECO, as a variant of the flow's results
ECO_VARIANT := eco1
ECO_RESULTS := $(FLOW_WORK)/results/asap7/tavistock/$(ECO_VARIANT)
ECO_LOGS := $(FLOW_WORK)/logs/asap7/tavistock/$(ECO_VARIANT)
ECO_REPORTS := $(FLOW_WORK)/reports/asap7/tavistock/$(ECO_VARIANT)
ECO_ORFS = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT)
ECO_LAYOUT_SCRIPTS := $(addprefix $(ECO_ROOT)/,layout.tcl procs.tcl)

$(eval $(call stamp_rule,eco_layout,$(ECO_PATCH)/patch.tcl $(RESULTS)/6_final.odb $(FUNC_SDC) $(FLOW_CONFIG) $(ECO_LAYOUT_SCRIPTS),eco layout))

$(ECO_RESULTS)/2_eco_routed.odb: $(STAMP_DIR)/eco_layout.sha
	rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/0_release.odb
	cp $(FUNC_SDC) $(ECO_RESULTS)/0_release.sdc
	env ECO_DIR=$(ECO_PATCH) PROJECT_DIR=$(PROJECT_DIR) $(ECO_ORFS) run RUN_SCRIPT=$(ECO_ROOT)/layout.tcl \
	    RUN_LOG_NAME_STEM=1_eco_layout > /dev/null
	@test -f $@ || { tail -30 $(ECO_LOGS)/1_eco_layout.log; echo "eco: the layout round stopped"; exit 1; }
	@if grep -E '$(PNR_UNMATCHED)|$(PNR_DROPPED)' $(ECO_LOGS)/1_eco_layout.log; then \
	    echo "eco: a constraint names nothing"; rm -f $@; exit 1; fi
	cp $(FUNC_SDC) $(ECO_RESULTS)/2_eco_routed.sdc

# second round: hold on the paths that the first one made
$(eval $(call stamp_rule,eco_repair,$(ECO_RESULTS)/2_eco_routed.odb $(FLOW_CONFIG) $(ECO_ROOT)/repair.tcl,eco repair))

$(ECO_RESULTS)/3_eco_repair.odb: $(STAMP_DIR)/eco_repair.sha
	rm -f $@ $(ECO_RESULTS)/6_*
	$(ECO_ORFS) run RUN_SCRIPT=$(ECO_ROOT)/repair.tcl RUN_LOG_NAME_STEM=2_eco_repair > /dev/null
	@test -f $@ || { tail -30 $(ECO_LOGS)/2_eco_repair.log; echo "eco: the repair round stopped"; exit 1; }
	@if grep -E '$(PNR_UNMATCHED)|$(PNR_DROPPED)' $(ECO_LOGS)/2_eco_repair.log; then \
	    echo "eco: a constraint names nothing"; rm -f $@; exit 1; fi

# third round: hold that the ECO's wiring took from released paths. The
# floor is the worst internal hold at the fast corner that 1.0's views handed
# over before the anchor repair (13.751 ps); 1.0 now hands over 15.47 ps and
# 1.1 the same, so the round adds no buffer. It fails unless every register
# input meets the floor.
ECO_HOLD_FLOOR_PS := 13.75
$(eval $(call stamp_rule,eco_floor,$(ECO_RESULTS)/3_eco_repair.odb $(FLOW_CONFIG) $(ECO_ROOT)/floor.tcl,eco floor $(ECO_HOLD_FLOOR_PS)))

$(ECO_RESULTS)/6_1_fill.odb: $(STAMP_DIR)/eco_floor.sha
	rm -f $@ $(ECO_RESULTS)/6_*
	env ECO_HOLD_FLOOR_PS=$(ECO_HOLD_FLOOR_PS) $(ECO_ORFS) run RUN_SCRIPT=$(ECO_ROOT)/floor.tcl \
	    RUN_LOG_NAME_STEM=3_eco_floor > /dev/null
	@test -f $@ || { tail -30 $(ECO_LOGS)/3_eco_floor.log; echo "eco: the floor round stopped"; exit 1; }
	@if grep -E '$(PNR_UNMATCHED)|$(PNR_DROPPED)' $(ECO_LOGS)/3_eco_floor.log; then \
	    echo "eco: a constraint names nothing"; rm -f $@; exit 1; fi
	cp $(FUNC_SDC) $(ECO_RESULTS)/6_1_fill.sdc

eco-layout: $(ECO_RESULTS)/6_1_fill.odb

.PHONY: eco-synth eco-patch eco-layout

# Final database, DEF, netlist, parasitics and GDS, by the flow's own final
# steps on the ECO's filled database
ECO_FINAL := $(ECO_BUILD)/final

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb $(GDS_SCRIPTS)
	rm -f $(ECO_RESULTS)/6_final.*
	cp $(RESULTS)/power_sources.toml $(ECO_RESULTS)/power_sources.toml
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-6_report
	$(ECO_ORFS) do-gds
	rm -rf $(ECO_FINAL)
	mkdir -p $(ECO_FINAL)
	cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL)/$(TOP).def
	cp $(ECO_RESULTS)/6_final.gds $(ECO_FINAL)/$(TOP).gds
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL)/$(TOP).v
	cp $(ECO_RESULTS)/6_final.spef $(ECO_FINAL)/$(TOP).spef
	cp $(ECO_RESULTS)/scan_chains.txt $(ECO_FINAL)/scan_chains.txt
	cp $(ECO_RESULTS)/power_sources.toml $(ECO_FINAL)/power_sources.toml

eco-gds: $(ECO_RESULTS)/6_final.gds

# hand-off views of the ECO layout
eco-views: $(ECO_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory views VIEWS_RESULTS=$(ECO_RESULTS) VIEWS_DIR=$(ECO_BUILD)/views VIEWS_CHANNEL=1

.PHONY: eco-gds eco-views

# The ECO's feed points are the release's grid, copied into its configuration
check-eco-power-sources: $(ECO_RESULTS)/6_final.gds
	python3 $(PROJECT_DIR)/scripts/power_sources_match.py $(ECO_RESULTS)/power_sources.toml $(PROJECT_DIR)/$(ECO_CONFIG)

# Sign-off of the ECO and the project's own checks on its layout, with the
# patched bench
ECO_CONFIG := signoff/tavistock_eco1.toml
ECO_CHECK_VARS := FINAL_DIR=$(ECO_FINAL) FINAL_NAME=$(TOP) CHECKS_DIR=$(ECO_BUILD)/checks CHECKS_SRC=$(ECO_SRC)

eco-signoff:
	$(MAKE) --no-print-directory eco-src eco-gds check-eco-power-sources eco-views
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES)
	$(MAKE) --no-print-directory own-checks $(ECO_CHECK_VARS)

eco-own-checks:
	$(MAKE) --no-print-directory own-checks $(ECO_CHECK_VARS)

.PHONY: check-eco-power-sources eco-signoff eco-own-checks

# The register words that sign-off's rtl check leaves to random cycles,
# proved on the ECO's final netlist against the patched RTL
.PHONY: eco-equivalence-final
eco-equivalence-final: eco-gds
	$(MAKE) --no-print-directory equivalence-final EQUIV_FINAL_NETLIST=$(ECO_RESULTS)/6_final.v \
	    EQUIV_FINAL_DESIGN=$(PROJECT_DIR)/eco/design.json EQUIV_FINAL_HINTS=$(ECO_SYNTH)/hints \
	    FINAL_EQUIV_DIR=$(ECO_BUILD)/equivalence_final

# The flow's DRC deck on window (0,12), which holds some of the ECO's port
# buffers and which sign-off's default draw leaves out, against two
# neighbours
.PHONY: check-eco-undrawn-window
check-eco-undrawn-window: eco-gds
	$(PYTHON_EXE) $(PROJECT_DIR)/scripts/drc_window.py --gds $(ECO_FINAL)/$(TOP).gds \
	    --deck $(PLATFORM_DIR)/drc/asap7.lydrc --die 226.638 151.74 --window 0,12 --reference 0,11 0,10 \
	    --out $(ECO_BUILD)/drc_window
