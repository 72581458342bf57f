# Speed grade 1200: release 1.1's RTL and bench, laid out anew for clk at
# 833.3 ps. Its own constraints and flow settings stand beside 1.0's; its
# build runs the same targets as 1.0 in a folder of its own, so that 1.0 and
# the ECO stay as they are.

G1200_ROOT := $(PROJECT_DIR)/grade1200
G1200_BUILD := $(BUILD_DIR)/g1200
G1200_CONFIG := signoff/tavistock_1200.toml
G1200_FUNC_SDC := $(PROJECT_DIR)/constraints/tavistock_1200_func.sdc
G1200_FLOW_CONFIG := $(PROJECT_DIR)/flow/config_1200.mk

# The grade's variables for a make of the project's own targets. Its sources
# are the ECO's patched copy, listed once that copy is made.
G1200_VARS = BUILD_DIR=$(G1200_BUILD) FUNC_SDC=$(G1200_FUNC_SDC) FLOW_CONFIG=$(G1200_FLOW_CONFIG) \
    SYNTH_SOURCES="$(sort $(wildcard $(ECO_SRC)/rtl/*.sv))" SIGNOFF_CONFIG=$(G1200_CONFIG) \
    EQUIV_DESIGN=$(G1200_ROOT)/design.json EQUIV_FINAL_DESIGN=$(G1200_ROOT)/design.json VIEWS_CHANNEL=1 \
    $(G1200_TOOL_VARS)
g1200_make = $(MAKE) --no-print-directory -f $(PROJECT_DIR)/Makefile $(G1200_VARS)

G1200_STEPS := synth floorplan place cts route gds placed early check-floorplan check-floorplan-db check-stage-sdc-db views ci-flow \
    equivalence equivalence-final
.PHONY: $(G1200_STEPS:%=g1200-%)

$(G1200_STEPS:%=g1200-%): eco-src
	$(g1200_make) $(@:g1200-%=%)

# The grade's own checks run the bench with its clock and constraints
G1200_CHECK_TIMING := CHECK_SDC=$(G1200_FUNC_SDC) CHECK_PERIOD_NS=0.8333

# The bench on the grade's RTL at the grade's clock, with the design
# description's plusargs (its register run takes reg_clk at 10.0246 ns)
G1200_BENCH_PERIOD_NS ?= 0.8333
.PHONY: check-g1200-bench
check-g1200-bench: eco-src
	BENCH_DESIGN=$(G1200_ROOT)/design.json BENCH_SRC=$(ECO_SRC) BENCH_PERIOD_NS=$(G1200_BENCH_PERIOD_NS) \
	    BENCH_BUILD=$(G1200_BUILD)/bench THREADS=$(NUM_CORES) $(PROJECT_DIR)/scripts/sim_bench.sh
