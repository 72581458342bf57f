# Equivalence of the placed netlist with the RTL; PLACED_DIR comes from the Makefile

REF_EXE ?= gatesyn
EQUIV_EXE ?= eqcheck
EQUIV_JOB := $(TOOLS_DIR)/equivalence.yaml
EQUIV_BUDGET_S ?= 600
EQUIV_DIR := $(BUILD_DIR)/equivalence
EQUIV_NETLIST ?= $(PLACED_DIR)/$(TOP)_no_scan_out.v

# sources as sign-off reads them
EQUIV_DESIGN ?= $(PROJECT_DIR)/design.json
EQUIV_SOURCES = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(EQUIV_DESIGN)'))['files']))"))

# Libraries: the RTL's own kit cells, and every cell of the placed netlist
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
MACRO_LIBERTY := $(foreach m,$(MACRO_NAMES),$(LIB_DIR)/$(m).lib)
REF_LIBERTY := $(wildcard $(foreach group,SEQ INVBUF AO,$(LIB_DIR)/asap7sc7p5t_$(group)_RVT_SS_nldm_2*.lib*)) $(MACRO_LIBERTY)
NETLIST_LIBERTY := $(wildcard $(foreach vt,$(SYNTH_VT_LIST),$(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) $(MACRO_LIBERTY)
comma := ,
EQUIV_LIBERTY_LIST := $(subst ' ','$(comma) ',$(patsubst %,'%',$(NETLIST_LIBERTY)))

# The job allows x in the reference for the ranker's cost select alone
EQUIV_X_ALLOWED := x Const in $(TOP)|x Index in $(TOP)|x u_ranker.visit_sad
EQUIV_X_KINDS := x|z|undriven|full_case|parallel_case|latch|init|stop

.PHONY: equivalence

# The checker refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real build folder with its inputs one level down.
equivalence: $(EQUIV_NETLIST) $(SYNTH_DIR)/$(TOP).v $(EQUIV_JOB)
	@test -d $(SYNTH_DIR)/hints || { echo "equivalence: no hints from synthesis"; exit 1; }
	@set -e; work=$$(realpath -m $(EQUIV_DIR)); \
	rm -rf $$work; mkdir -p $$work/in $$work/out; \
	start=$$(date +%s); \
	$(REF_EXE) ref --top $(TOP) $(addprefix --lib ,$(REF_LIBERTY)) --remove-port scan_out \
	    --threads $(NUM_CORES) --findings $$work/in/ref.findings -o $$work/in/ref.v $(EQUIV_SOURCES) \
	    > $$work/ref.log 2>&1 || { tail -20 $$work/ref.log; exit 1; }; \
	unexpected=$$(grep -E '^($(EQUIV_X_KINDS)) ' $$work/in/ref.findings | grep -v -x -E '$(EQUIV_X_ALLOWED)' || true); \
	if [ -n "$$unexpected" ]; then echo "equivalence: the reference has new x or undriven logic:"; echo "$$unexpected"; exit 1; fi; \
	cp -r $(SYNTH_DIR)/hints $$work/in/hints; \
	cp $(EQUIV_NETLIST) $$work/in/netlist.v; \
	sed -e "s|@TOP@|$(TOP)|g" -e "s|@LIBERTY@|$(EQUIV_LIBERTY_LIST)|" \
	    -e "s|@THREADS@|$(NUM_CORES)|" -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" $(EQUIV_JOB) > $$work/job.yaml; \
	status=0; (cd $$work && $(EQUIV_EXE) --config job.yaml) > $$work/run.log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -h -e 'Verdict:' -e 'Found difference for' $$work/run.log | sed 's/^.*\[eqcheck\] //' | tee $$work/verdict.txt; \
	echo "equivalence: exit $$status in $$seconds s, $(EQUIV_NETLIST)" | tee -a $$work/verdict.txt; \
	[ $$status -eq 0 ]
