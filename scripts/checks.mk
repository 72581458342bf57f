# The project's own checks on the final layout, for the targets that sign-off does not measure

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_PLATFORM ?= $(or $(PLATFORM_DIR),$(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7)
CHECK_THREADS ?= 4

# The simulator's runs are in tools/
CHECK_XCHECK := $(CHECKS_ROOT)/tools/xcheck.sh
CHECK_SCAN_SHIFT := $(CHECKS_ROOT)/tools/scan_shift.sh
CHECK_MBIST := $(CHECKS_ROOT)/tools/mbist_gates.sh

# Final layout, the checks' own folder, and the tree that the benches, the
# RTL, the model and the cases come from. Another release gives its own, e.g.
#   FINAL_DIR=build/eco/final FINAL_NAME=tavistock CHECKS_DIR=build/eco/checks CHECKS_SRC=build/eco/src
FINAL_DIR ?= $(CHECKS_ROOT)/build/flow/results/asap7/tavistock/base
FINAL_NAME ?= 6_final
FINAL_NETLIST ?= $(FINAL_DIR)/$(FINAL_NAME).v
FINAL_DEF ?= $(FINAL_DIR)/$(FINAL_NAME).def
FINAL_SPEF ?= $(FINAL_DIR)/$(FINAL_NAME).spef
FINAL_SCAN_REPORT ?= $(FINAL_DIR)/scan_chains.txt
CHECKS_DIR ?= $(CHECKS_ROOT)/build/checks
CHECKS_SRC ?= $(CHECKS_ROOT)

# The scripts change folder, so relative paths are taken from the folder
# that make was started in and made absolute here
override FINAL_NETLIST := $(abspath $(FINAL_NETLIST))
override FINAL_DEF := $(abspath $(FINAL_DEF))
override FINAL_SPEF := $(abspath $(FINAL_SPEF))
override FINAL_SCAN_REPORT := $(abspath $(FINAL_SCAN_REPORT))
override CHECKS_DIR := $(abspath $(CHECKS_DIR))
override CHECKS_SRC := $(abspath $(CHECKS_SRC))

# Functional constraints and core clock period that the power runs take. A
# speed grade gives its own pair, e.g.
#   CHECK_SDC=constraints/tavistock_1200_func.sdc CHECK_PERIOD_NS=0.8333
CHECK_SDC ?= $(CHECKS_ROOT)/constraints/tavistock_func.sdc
CHECK_PERIOD_NS ?= 1
override CHECK_SDC := $(abspath $(CHECK_SDC))

# The scripts take both folders from the environment
CHECK_RUN_ENV = CHECKS_DIR=$(CHECKS_DIR) CHECKS_SRC=$(CHECKS_SRC)

# The specification's limits
IDLE_SHARE_MAX_PCT := 15
QUARTER_SHARE_MAX_PCT := 40
GATED_FLOPS_MIN_PCT := 95
SLVT_SHARE_MAX_PCT := 28

CHECK_LEFS := $(foreach vt,L R SL,$(CHECKS_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach m,fakeram_256x64 fakeram_256x128 fakeregfile_64x64,$(CHECKS_PLATFORM)/lef/$(m).lef)

# Typical corner, every flavour, and the memories' only view
CHECK_LIBERTY := $(foreach vt,LVT RVT SLVT,$(addprefix $(CHECKS_PLATFORM)/lib/NLDM/asap7sc7p5t_, \
        AO_$(vt)_TT_nldm_211120.lib.gz INVBUF_$(vt)_TT_nldm_220122.lib.gz OA_$(vt)_TT_nldm_211120.lib.gz \
        SIMPLE_$(vt)_TT_nldm_211120.lib.gz SEQ_$(vt)_TT_nldm_220123.lib)) \
    $(foreach m,fakeram_256x64 fakeram_256x128 fakeregfile_64x64,$(CHECKS_PLATFORM)/lib/NLDM/$(m).lib)

OWN_CHECKS := check-power check-gated-flops check-slvt check-xcheck check-scan check-mbist check-enables

.PHONY: own-checks $(OWN_CHECKS) FORCE
FORCE:

# Every check runs, and the summary fails if any did. The layout can be
# rebuilt meanwhile, so its files must be the same at the end as at the start.
own-checks:
	@mkdir -p $(CHECKS_DIR)
	@failed=0; rm -f $(CHECKS_DIR)/summary.txt; \
	sha256sum $(FINAL_NETLIST) $(FINAL_DEF) $(FINAL_SPEF) $(FINAL_SCAN_REPORT) > $(CHECKS_DIR)/inputs.sha \
	    || { echo "FAIL: the final layout is incomplete in $(FINAL_DIR)"; exit 1; }; \
	for check in $(OWN_CHECKS); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check > $(CHECKS_DIR)/$$check.log 2>&1; then verdict=PASS; \
	    else verdict=FAIL; failed=$$((failed + 1)); fi; \
	    printf '%-18s %s %5d s  %s\n' $$check $$verdict $$(( $$(date +%s) - start )) \
	        "$$(grep -h '^FIGURE' $(CHECKS_DIR)/$$check.log | tr '\n' ' ')" | tee -a $(CHECKS_DIR)/summary.txt; \
	done; \
	echo "$$(( $(words $(OWN_CHECKS)) - failed )) passed, $$failed failed"; \
	sha256sum --quiet -c $(CHECKS_DIR)/inputs.sha || { echo "FAIL: the layout's files changed during the checks"; exit 1; }; \
	test $$failed -eq 0

# Netlist testbench with activity dumps, in Verilator
CHECK_BENCH := $(CHECKS_DIR)/gate/obj/bench
CHECK_BENCH_SOURCES := $(CHECKS_SRC)/tests/gate/asap7_seq_cells.sv $(CHECKS_SRC)/tests/power/trace.vlt \
    $(wildcard $(CHECKS_SRC)/tb/models/*.sv) $(CHECKS_SRC)/tb/tavistock_tb.sv $(CHECKS_SRC)/tests/power/power_top.sv

# A bench built from another netlist or source tree can be older than the
# files it is asked for, so the bench also follows a hash of its inputs
CHECK_BENCH_INPUTS := $(CHECKS_DIR)/gate.sha

$(CHECK_BENCH_INPUTS): FORCE
	@mkdir -p $(@D)
	@sha256sum $(FINAL_NETLIST) $(CHECK_BENCH_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(CHECK_BENCH): $(FINAL_NETLIST) $(CHECK_BENCH_SOURCES) $(CHECK_BENCH_INPUTS) $(CHECKS_ROOT)/scripts/gate_models.py
	rm -rf $(CHECKS_DIR)/gate
	mkdir -p $(CHECKS_DIR)/gate
	python3 $(CHECKS_ROOT)/scripts/gate_models.py --netlist $(FINAL_NETLIST) \
	    --kit $(CHECKS_PLATFORM)/verilog/stdcell --sequential $(CHECKS_SRC)/tests/gate/asap7_seq_cells.sv \
	    --out $(CHECKS_DIR)/gate/cells.v
	verilator --binary --timing --timescale 1ns/1ps --trace --trace-underscore \
	    -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -Wno-ZERODLY \
	    --x-initial unique --x-assign unique -j $(CHECK_THREADS) --output-groups $(CHECK_THREADS) \
	    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" --Mdir $(CHECKS_DIR)/gate/obj -o bench \
	    --top-module power_top $(CHECKS_SRC)/tests/power/trace.vlt $(CHECKS_DIR)/gate/cells.v \
	    $(FINAL_NETLIST) $(filter-out %.vlt %asap7_seq_cells.sv,$(CHECK_BENCH_SOURCES)) \
	    > $(CHECKS_DIR)/gate/build.log 2>&1 || { tail -20 $(CHECKS_DIR)/gate/build.log; exit 1; }

# 1. Idle and quarter-load power as shares of full load
check-power: $(CHECK_BENCH)
	THREADS=$(CHECK_THREADS) $(CHECK_RUN_ENV) $(CHECKS_ROOT)/scripts/power_shares.sh $(CHECK_BENCH) $(FINAL_NETLIST) \
	    $(FINAL_SPEF) $(CHECK_SDC) $(CHECK_PERIOD_NS) $(IDLE_SHARE_MAX_PCT) $(QUARTER_SHARE_MAX_PCT) $(CHECK_LIBERTY)

# 2. Flops behind a clock gate
check-gated-flops:
	python3 $(CHECKS_ROOT)/scripts/gated_flops.py --netlist $(FINAL_NETLIST) --lef $(CHECK_LEFS) \
	    --min-pct $(GATED_FLOPS_MIN_PCT)

# 3. SLVT cells, in total and for each unit
check-slvt:
	python3 $(CHECKS_ROOT)/scripts/slvt_share.py --netlist $(FINAL_NETLIST) --def $(FINAL_DEF) \
	    --max-pct $(SLVT_SHARE_MAX_PCT)

# 4. No unknown control output after reset, on the RTL and on the netlist
check-xcheck:
	THREADS=$(CHECK_THREADS) $(CHECK_RUN_ENV) $(CHECK_XCHECK) rtl
	THREADS=$(CHECK_THREADS) $(CHECK_RUN_ENV) $(CHECK_XCHECK) netlist $(FINAL_NETLIST)

# 5. Scan shift through every chain
check-scan:
	THREADS=$(CHECK_THREADS) $(CHECK_RUN_ENV) $(CHECK_SCAN_SHIFT) $(FINAL_NETLIST) $(FINAL_SCAN_REPORT)

# 6. Memory BIST on the netlist
check-mbist:
	THREADS=$(CHECK_THREADS) $(CHECK_RUN_ENV) $(CHECK_MBIST) $(FINAL_NETLIST)

# 7. Every macro enabled only for an access, on the final netlist or another one (ENABLES_NETLIST)
ENABLES_NETLIST ?= $(FINAL_NETLIST)
ENABLES_DIR := $(CHECKS_DIR)/enables
ENABLES_BENCH := $(if $(filter $(FINAL_NETLIST),$(abspath $(ENABLES_NETLIST))),$(CHECK_BENCH),$(ENABLES_DIR)/gate/obj/bench)

# Another netlist's bench is built by the netlist testbench's rule, in a folder
# of its own, and that rule decides whether the bench is out of date
$(ENABLES_DIR)/gate/obj/bench: $(abspath $(ENABLES_NETLIST)) $(CHECK_BENCH_SOURCES) $(CHECKS_ROOT)/scripts/gate_models.py FORCE
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) CHECKS_DIR=$(ENABLES_DIR) \
	    FINAL_NETLIST=$(abspath $(ENABLES_NETLIST)) $@

check-enables: $(ENABLES_BENCH)
	python3 $(CHECKS_ROOT)/scripts/macro_enables.py --bench $(ENABLES_BENCH) \
	    --netlist $(abspath $(ENABLES_NETLIST)) --src $(CHECKS_SRC) --out $(ENABLES_DIR)
