# Tavistock-MD: function checks, synthesis, layout, equivalence and sign-off
# (tools/README.rst names the tool of each step)

.DEFAULT_GOAL := place

include flow/flow.mk

SIGNOFF_CONFIG := signoff/tavistock.toml
# Sign-off's own cores; the layout keeps NUM_CORES, which its results depend on
SIGNOFF_CORES ?= 10
SIGNOFF_OUT := $(BUILD_DIR)/signoff
PLACED_DIR := $(FLOW_WORK)/placed

include tools/equivalence.mk
include tools/equivalence_final.mk
-include scripts/checks.mk
include eco/eco.mk
include grade1200/grade.mk
include compact/compact.mk

.PHONY: check-g1200-function prove-survivor-9 prove-survivor-9-eco prove-survivor-99 check-eco-function bench check-function prove-survivor-94 prove-mb-count-wrap placed early ci views check-views-only signoff release

# testbench, every run
bench:
	THREADS=$(NUM_CORES) scripts/sim_bench.sh

# bench, mutants and coverage as sign-off judges them
check-function:
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/function

# unbounded proof that mutant 94 of the sign-off's draw changes no output of
# interp_read; PROVE_FORM=use-only gives a mutant that the proof must reject
PROVE_FORM ?= signoff
prove-survivor-94:
	python3 scripts/prove_survivor_94.py --form $(PROVE_FORM) --out $(BUILD_DIR)/formal/survivor_94_$(PROVE_FORM)

# Unbounded proof, in two parts, that mutant 9 of the sign-off's draw changes
# no output of mv_cost in the block; LAMBDA_FORM=no-load gives a mutant that
# the proof must reject. It takes 15 to 45 minutes on one core, so CI leaves
# it out; prove-survivor-9-eco runs it on the 1.1 sources.
LAMBDA_FORM ?= signoff
prove-survivor-9:
	python3 scripts/prove_survivor_9.py --form $(LAMBDA_FORM) --out $(BUILD_DIR)/formal/survivor_9_$(LAMBDA_FORM)

prove-survivor-9-eco: $(ECO_SRC)/design.json
	python3 scripts/prove_survivor_9.py --form $(LAMBDA_FORM) --rtl $(ECO_SRC)/rtl --out $(ECO_BUILD)/formal/survivor_9_$(LAMBDA_FORM)

# unbounded proof that mutant 99 of the 1.1 sign-off's draw changes no packet
# of ranker on the patched RTL; RANK_FORM=scored gives a mutant that the
# proof must reject
RANK_FORM ?= signoff
prove-survivor-99: $(ECO_SRC)/design.json
	python3 scripts/prove_survivor_99.py --form $(RANK_FORM) --rtl $(ECO_SRC)/rtl --out $(BUILD_DIR)/formal/survivor_99_$(RANK_FORM)

# unbounded proof that MB_COUNT counts packets modulo 2^32, the wrap included;
# COUNT_FORM=saturating gives a counter that the proof must reject
COUNT_FORM ?= design
prove-mb-count-wrap:
	python3 scripts/prove_mb_count_wrap.py --form $(COUNT_FORM) --out $(BUILD_DIR)/formal/mb_count_wrap_$(COUNT_FORM)

# DEF and netlists of the placed database
PLACED_VIEWS := $(PLACED_DIR)/$(TOP).def $(PLACED_DIR)/$(TOP).v $(PLACED_DIR)/$(TOP)_no_scan_out.v

$(PLACED_VIEWS) &: $(RESULTS)/3_place.odb $(PROJECT_DIR)/scripts/placed_views.tcl
	rm -rf $(PLACED_DIR)
	mkdir -p $(PLACED_DIR)
	env PLACED_DB=$(RESULTS)/3_place.odb PLACED_DIR=$(PLACED_DIR) \
	    $(call pnr_run,$(PROJECT_DIR)/scripts/placed_views.tcl) > $(PLACED_DIR)/views.log 2>&1 \
	    || { tail -20 $(PLACED_DIR)/views.log; rm -f $(PLACED_VIEWS); exit 1; }

placed: $(PLACED_VIEWS)

# Constraints and taps of the placed block. The best verdict here is
# SIGNOFF PARTIAL, which exits 0.
early: $(PLACED_DIR)/$(TOP).def
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --early $< --out $(SIGNOFF_OUT)/early

# Continuous integration. The three layouts' flows through placement, each
# with its floorplan and scan targets, its equivalence and its early
# sign-off, run side by side with the function checks: the bench with
# mutants and coverage, the proofs on mutant 94 and MB_COUNT's wrap, the 1.1
# bench and the proof on its mutant 99, and the speed grade's bench.
.PHONY: ci-base ci-g1200 ci-function
ci:
	$(MAKE) --no-print-directory eco-src
	$(MAKE) --no-print-directory -j 4 ci-base ci-g1200 compact-ci ci-function

ci-base:
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory equivalence
	$(MAKE) --no-print-directory early

ci-g1200:
	$(MAKE) --no-print-directory g1200-ci-flow
	$(MAKE) --no-print-directory g1200-equivalence
	$(MAKE) --no-print-directory g1200-early

ci-function:
	$(MAKE) --no-print-directory check-function
	$(MAKE) --no-print-directory prove-survivor-94
	$(MAKE) --no-print-directory prove-mb-count-wrap
	$(MAKE) --no-print-directory check-eco-function
	$(MAKE) --no-print-directory prove-survivor-99
	$(MAKE) --no-print-directory check-g1200-function

# the speed grade's bench, on 1.1's RTL with its clock at 833.3 ps
check-g1200-function: eco-src
	signoff run $(G1200_CONFIG) -j $(NUM_CORES) --only lock,design,bench --out $(SIGNOFF_OUT)/g1200_function

# the patched bench of release 1.1 on the patched RTL
check-eco-function: eco-src
	signoff run $(ECO_CONFIG) -j $(NUM_CORES) --only lock,design,bench --out $(SIGNOFF_OUT)/eco1_function

# Hand-off views of the final block for chip integration
# The ECO of a later release builds its own views from its own results
VIEWS_RESULTS ?= $(RESULTS)
VIEWS_DIR ?= $(BUILD_DIR)/views
VIEWS_WORK := $(VIEWS_DIR)/work
VIEWS_CORNERS := SS TT FF
VIEWS := $(addprefix $(VIEWS_DIR)/$(TOP),.gds .lef .v .spef _func.sdc _shift.sdc $(VIEWS_CORNERS:%=_%.lib))
VIEWS_MODEL_SDC := $(VIEWS_WORK)/$(TOP)_func_model.sdc
STA_EXE ?= sta

# Liberty of one corner: every flavour, and the memories' typical view
views_libs = $(foreach vt,LVT RVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
        AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
        SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib)) \
    $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# one session of the views script: $(call views_step,STEP,CORNER,SDC)
views_step = env -u FLOW_SCAN_FREE VIEWS_STEP=$(1) VIEWS_CORNER=$(2) VIEWS_LIBS="$(call views_libs,$(2))" \
    VIEWS_DB=$(VIEWS_RESULTS)/6_final.odb VIEWS_SDC=$(3) VIEWS_SPEF=$(VIEWS_RESULTS)/6_final.spef VIEWS_DIR=$(VIEWS_DIR) \
    $(call pnr_run,$(PROJECT_DIR)/scripts/views.tcl) > $(VIEWS_WORK)/$(1)_$(2).log 2>&1 \
    || { tail -20 $(VIEWS_WORK)/$(1)_$(2).log; rm -f $(VIEWS); exit 1; }

# The timing models leave out the driving cell, which would otherwise be
# counted into every arc, so they take a copy of the functional SDC without
# it. Each corner has a session of its own, so that no model can take
# another corner's delays.
$(VIEWS) &: $(VIEWS_RESULTS)/6_final.gds $(FUNC_SDC) $(SHIFT_SDC) $(PROJECT_DIR)/scripts/views.tcl
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_WORK) $(VIEWS_DIR)/reports
	sed '/^[[:space:]]*set_driving_cell/d' $(FUNC_SDC) > $(VIEWS_MODEL_SDC)
	@if grep -n 'set_driving_cell' $(VIEWS_MODEL_SDC); then \
	    echo "views: a driving cell is left in $(VIEWS_MODEL_SDC)"; exit 1; fi
	$(call views_step,abstract,SS,$(FUNC_SDC))
	$(call views_step,shift,SS,$(SHIFT_SDC))
	$(call views_step,model,SS,$(VIEWS_MODEL_SDC))
	$(call views_step,model,TT,$(VIEWS_MODEL_SDC))
	$(call views_step,model,FF,$(VIEWS_MODEL_SDC))
	cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS_DIR)/$(TOP).gds
	cp $(VIEWS_RESULTS)/6_final.v $(VIEWS_DIR)/$(TOP).v
	cp $(VIEWS_RESULTS)/6_final.spef $(VIEWS_DIR)/$(TOP).spef
	cp $(VIEWS_RESULTS)/power_sources.toml $(VIEWS_DIR)/power_sources.toml

# Integration figures: the database and the views in one session, then the
# timing in a session for each corner and mode
VIEWS_FIGURES := $(VIEWS_DIR)/reports/figures.txt
FIGURES_PARTS := layout_SS_func timing_SS_func timing_SS_shift timing_TT_func timing_FF_func timing_FF_shift

# one session of the figures script: $(call figures_step,STEP,CORNER,MODE)
figures_step = env -u FLOW_SCAN_FREE FIGURES_STEP=$(1) FIGURES_CORNER=$(2) FIGURES_MODE=$(3) \
    FIGURES_OUT=$(VIEWS_WORK)/figures_$(1)_$(2)_$(3).txt VIEWS_CORNERS="$(VIEWS_CORNERS)" \
    VIEWS_LIBS="$(call views_libs,$(2))" VIEWS_DB=$(VIEWS_RESULTS)/6_final.odb VIEWS_SPEF=$(VIEWS_RESULTS)/6_final.spef \
    VIEWS_SDC=$(if $(filter shift,$(3)),$(SHIFT_SDC),$(FUNC_SDC)) VIEWS_DIR=$(VIEWS_DIR) \
    $(call pnr_run,$(PROJECT_DIR)/scripts/views_figures.tcl) > $(VIEWS_WORK)/figures_$(1)_$(2)_$(3).log 2>&1 \
    || { tail -20 $(VIEWS_WORK)/figures_$(1)_$(2)_$(3).log; exit 1; }

$(VIEWS_FIGURES): $(VIEWS) $(PROJECT_DIR)/scripts/views_figures.tcl
	rm -f $@ $(VIEWS_WORK)/figures_*
	$(call figures_step,layout,SS,func)
	$(call figures_step,timing,SS,func)
	$(call figures_step,timing,SS,shift)
	$(call figures_step,timing,TT,func)
	$(call figures_step,timing,FF,func)
	$(call figures_step,timing,FF,shift)
	{ echo "# $(TOP) integration figures of the final layout, from make views (scripts/views_figures.tcl)"; \
	  echo "# database 6_final.odb, sha256 $$(sha256sum < $(VIEWS_RESULTS)/6_final.odb | cut -c1-16)"; \
	  cat $(FIGURES_PARTS:%=$(VIEWS_WORK)/figures_%.txt); } > $@.new
	mv $@.new $@

# the views check
VIEWS_CHANNEL ?= 0
check_views = env VIEWS_DIR=$(VIEWS_DIR) VIEWS_CHANNEL=$(VIEWS_CHANNEL) VIEWS_TOP=$(TOP) VIEWS_CORNERS="$(VIEWS_CORNERS)" \
    VIEWS_DEF=$(VIEWS_RESULTS)/6_final.def $(STA_EXE) -no_init -exit $(PROJECT_DIR)/scripts/check_views.tcl

views: $(VIEWS) $(VIEWS_FIGURES)
	$(check_views)

# The views check alone, on the views as they are. Nothing is rebuilt, so a
# changed view is judged as it stands.
check-views-only:
	$(check_views)

# Whole sign-off from a clean checkout: the layouts and views of 1.0, the
# ECO on 1.0's routed database, the speed grade and the compact derivative,
# then each level's sign-off and own checks. The sign-offs run one at a
# time, and the own checks of each level run beside the next level's
# sign-off.
SIGNOFF_LEVELS := base eco g1200 compact
G1200_CHECK_VARS = FINAL_DIR=$(G1200_BUILD)/flow/results/asap7/tavistock/base FINAL_NAME=6_final \
    CHECKS_DIR=$(G1200_BUILD)/checks CHECKS_SRC=$(ECO_SRC) $(G1200_CHECK_TIMING)

.PHONY: layouts layout-base layout-g1200 $(SIGNOFF_LEVELS:%=signoff-%) $(SIGNOFF_LEVELS:%=checks-%) \
    $(SIGNOFF_LEVELS:%=release-%) g1200-signoff g1200-own-checks

layout-base:
	$(MAKE) --no-print-directory gds
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory eco-src eco-gds check-eco-power-sources eco-views

layout-g1200:
	$(MAKE) --no-print-directory g1200-gds
	$(MAKE) --no-print-directory g1200-views

# the three layouts side by side, each at NUM_CORES
layouts:
	$(MAKE) --no-print-directory eco-src
	$(MAKE) --no-print-directory -j 3 layout-base layout-g1200 layout-compact

signoff-base:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES)
signoff-eco: signoff-base
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES)
signoff-g1200: signoff-eco
	signoff run $(G1200_CONFIG) -j $(SIGNOFF_CORES)
signoff-compact: signoff-g1200
	signoff run $(COMPACT_CONFIG) -j $(SIGNOFF_CORES)

checks-base:
	$(MAKE) --no-print-directory own-checks
checks-eco: checks-base
	$(MAKE) --no-print-directory own-checks $(ECO_CHECK_VARS)
checks-g1200: checks-eco
	$(MAKE) --no-print-directory own-checks $(G1200_CHECK_VARS)
checks-compact: checks-g1200
	$(MAKE) --no-print-directory own-checks $(COMPACT_CHECK_VARS)

signoff: layouts
	$(MAKE) --no-print-directory -j 2 signoff-compact checks-compact

# the speed grade alone, once its layout is built
g1200-signoff: layout-g1200
	signoff run $(G1200_CONFIG) -j $(SIGNOFF_CORES)
	$(MAKE) --no-print-directory own-checks $(G1200_CHECK_VARS)

g1200-own-checks:
	$(MAKE) --no-print-directory own-checks $(G1200_CHECK_VARS)

# The release bars: each level's whole sign-off with its planted faults and
# no open item, which repeats every check of the plain sign-off. Two lanes
# run side by side, 1.0 then 1.1 in one and the speed grade then the compact
# derivative in the other, each on half the sign-off cores, with the own
# checks of every level beside them.
RELEASE_CORES ?= 7
release-base:
	signoff run $(SIGNOFF_CONFIG) -j $(RELEASE_CORES) --release --out $(SIGNOFF_OUT)/release

release-g1200:
	signoff run $(G1200_CONFIG) -j $(RELEASE_CORES) --release --out $(SIGNOFF_OUT)/g1200_release
release-eco: release-base
	signoff run $(ECO_CONFIG) -j $(RELEASE_CORES) --release --out $(SIGNOFF_OUT)/eco1_release
release-compact: release-g1200
	signoff run $(COMPACT_CONFIG) -j $(RELEASE_CORES) --release --out $(SIGNOFF_OUT)/compact_release

# The released layouts: 1.0, the 1.1 ECO, the speed grade and the compact
# derivative must each rebuild to the DEF that its release names
# (releases.sha256)
RELEASE_SHAS ?= $(PROJECT_DIR)/releases.sha256
.PHONY: check-release-shas
check-release-shas:
	cd $(PROJECT_DIR) && sha256sum --strict -c $(RELEASE_SHAS)

release: layouts
	$(MAKE) --no-print-directory -j 3 release-eco release-compact checks-compact
	$(MAKE) --no-print-directory check-release-shas

# Late paths by unit and register word on one database at the slow corner:
#   make path-classes CLASSES_DB=... CLASSES_SDC=... [CLASSES_SPEF=...] [CLASSES_CLOCKED=1] CLASSES_OUT=...
CLASSES_SLACK ?= 0
.PHONY: path-classes
path-classes:
	env -u FLOW_SCAN_FREE CLASSES_DB=$(CLASSES_DB) CLASSES_SDC=$(CLASSES_SDC) CLASSES_SPEF=$(CLASSES_SPEF) \
	    CLASSES_CLOCKED=$(CLASSES_CLOCKED) CLASSES_OUT=$(CLASSES_OUT) CLASSES_SLACK=$(CLASSES_SLACK) \
	    CLASSES_LIBS="$(call views_libs,SS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(call pnr_run,$(PROJECT_DIR)/scripts/path_classes.tcl)

# Read wires of the window macros on a routed database:
#   make read-wires READ_DB=...
.PHONY: read-wires
read-wires:
	env READ_DB=$(READ_DB) $(call pnr_run,$(PROJECT_DIR)/scripts/read_wires.tcl)

# Cell area by class and the causes of the hold buffers of a final layout:
#   make area-classes AREA_NETLIST=... AREA_DEF=... AREA_OUT=...
AREA_LEFS = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
.PHONY: area-classes
area-classes:
	python3 $(PROJECT_DIR)/scripts/area_classes.py --netlist $(AREA_NETLIST) --def $(AREA_DEF) \
	    --lef $(AREA_LEFS) --top $(TOP) --json $(AREA_OUT).json > $(AREA_OUT).txt
	cat $(AREA_OUT).txt
