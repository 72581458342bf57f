# Tavistock-MD: function checks, synthesis, layout, equivalence and sign-off
# (tools/README.rst names the tool of each step)

.DEFAULT_GOAL := place

include flow/flow.mk

SIGNOFF_CONFIG := signoff/tavistock.toml
SIGNOFF_OUT := $(BUILD_DIR)/signoff
PLACED_DIR := $(FLOW_WORK)/placed

include tools/equivalence.mk
-include scripts/checks.mk

.PHONY: bench check-function placed early ci signoff

# testbench, every run
bench:
	THREADS=$(NUM_CORES) scripts/sim_bench.sh

# bench, mutants and coverage as sign-off judges them
check-function:
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/function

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

# Continuous integration, quickest first: synthesis and placement with the
# floorplan and scan targets, equivalence, the early sign-off, then the
# function checks with mutants and coverage
ci:
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory equivalence
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory check-function

# whole sign-off from a clean checkout
signoff:
	$(MAKE) --no-print-directory gds
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES)
	$(MAKE) --no-print-directory own-checks
