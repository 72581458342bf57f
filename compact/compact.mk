# Compact derivative (release 1.3): release 1.1's RTL and bench at 1.0 GHz,
# laid out anew in a die 20% smaller than 1.0's. Its flow settings stand
# beside 1.0's; its build runs the same targets as 1.0 in a folder of its own.

COMPACT_ROOT := $(PROJECT_DIR)/compact
COMPACT_BUILD := $(BUILD_DIR)/compact
COMPACT_CONFIG := signoff/tavistock_compact.toml
COMPACT_FLOW_CONFIG := $(PROJECT_DIR)/flow/config_compact.mk

# The derivative's variables for a make of the project's own targets. Its
# sources are the ECO's patched copy, listed once that copy is made.
COMPACT_VARS = BUILD_DIR=$(COMPACT_BUILD) FLOW_CONFIG=$(COMPACT_FLOW_CONFIG) \
    SYNTH_SOURCES="$(sort $(wildcard $(ECO_SRC)/rtl/*.sv))" SIGNOFF_CONFIG=$(COMPACT_CONFIG) \
    EQUIV_DESIGN=$(COMPACT_ROOT)/design.json EQUIV_FINAL_DESIGN=$(COMPACT_ROOT)/design.json VIEWS_CHANNEL=1 \
    STARTING_UTILIZATION=68
compact_make = $(MAKE) --no-print-directory -f $(PROJECT_DIR)/Makefile $(COMPACT_VARS)

COMPACT_STEPS := synth floorplan place cts route gds placed early check-floorplan check-floorplan-db check-stage-sdc-db \
    views ci-flow equivalence equivalence-final
.PHONY: $(COMPACT_STEPS:%=compact-%)

$(COMPACT_STEPS:%=compact-%): eco-src
	$(compact_make) $(@:compact-%=%)

# The derivative's own checks run on its final layout with 1.0's clock
COMPACT_CHECK_VARS = FINAL_DIR=$(COMPACT_BUILD)/flow/results/asap7/tavistock/base FINAL_NAME=6_final \
    CHECKS_DIR=$(COMPACT_BUILD)/checks CHECKS_SRC=$(ECO_SRC)

.PHONY: layout-compact compact-signoff compact-own-checks compact-ci
layout-compact:
	$(MAKE) --no-print-directory compact-gds
	$(MAKE) --no-print-directory compact-views

# the derivative alone, once its layout is built
compact-signoff: layout-compact
	signoff run $(COMPACT_CONFIG) -j $(SIGNOFF_CORES)
	$(MAKE) --no-print-directory own-checks $(COMPACT_CHECK_VARS)

compact-own-checks:
	$(MAKE) --no-print-directory own-checks $(COMPACT_CHECK_VARS)

# CI's part for the derivative: its flow through placement with the
# floorplan check, its equivalence and the early sign-off
compact-ci:
	$(MAKE) --no-print-directory compact-ci-flow
	$(MAKE) --no-print-directory compact-equivalence
	$(MAKE) --no-print-directory compact-early

# The flow's DRC deck on the pin window of the west edge that sign-off's
# default draw leaves out on the derivative, against two neighbours
COMPACT_FINAL := $(COMPACT_BUILD)/flow/final
COMPACT_UNDRAWN := 0,12:0,11:0,10
.PHONY: check-compact-undrawn-windows
check-compact-undrawn-windows:
	@for entry in $(COMPACT_UNDRAWN); do \
	    set -- $$(echo $$entry | tr ':' ' '); \
	    $(PYTHON_EXE) $(PROJECT_DIR)/scripts/drc_window.py --gds $(COMPACT_FINAL)/$(TOP).gds \
	        --deck $(PLATFORM_DIR)/drc/asap7.lydrc --die 202.932 135.27 --window $$1 --reference $$2 $$3 \
	        --out $(COMPACT_BUILD)/drc_window/$$(echo $$1 | tr ',' '_') || exit 1; \
	done
