# Equivalence of a final netlist with the RTL, register words included.
# EQUIV_FINAL_NETLIST and EQUIV_FINAL_DESIGN name the release, such as the ECO's netlist
# with eco/design.json.

EQUIV_FINAL_NETLIST ?= $(RESULTS)/6_final.v
EQUIV_FINAL_DESIGN ?= $(PROJECT_DIR)/design.json
EQUIV_FINAL_HINTS ?= $(SYNTH_DIR)/hints
FINAL_EQUIV_DIR ?= $(BUILD_DIR)/equivalence_final
FINAL_EQUIV_BUDGET_S ?= 1200
FINAL_EQUIV_THREADS ?= $(NUM_CORES)

EQUIV_FINAL_SOURCES = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(EQUIV_FINAL_DESIGN)'))['files']))"))

# Register words whose next state sign-off's rtl check could not decide in
# 1.0 (the compensation products, the forward direct vector and the first
# mode cost). Each bit is brought out as a port on both sides, so the proof
# compares its value in every cycle.
FINAL_OBSERVED := $(foreach pipe,u_fpipe u_bpipe,$(foreach e,0 1 2 3 4 5 6 7 8 9,$(pipe).u_compensate.product[$(e)])) \
    u_direct.fwd_x u_direct.fwd_y u_mv_cost.half_cost[0]

.PHONY: equivalence-final

# The checker refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real build folder with its inputs one level down.
equivalence-final: $(EQUIV_FINAL_NETLIST) $(EQUIV_FINAL_DESIGN) $(EQUIV_JOB) $(TOOLS_DIR)/observe_registers.py
	@test -d $(EQUIV_FINAL_HINTS) || { echo "equivalence-final: no hints in $(EQUIV_FINAL_HINTS)"; exit 1; }
	@set -e; work=$$(realpath -m $(FINAL_EQUIV_DIR)); \
	rm -rf $$work; mkdir -p $$work/in $$work/out $$work/given; \
	start=$$(date +%s); \
	$(REF_EXE) ref --top $(TOP) $(addprefix --lib ,$(REF_LIBERTY)) --remove-port scan_out \
	    --threads $(FINAL_EQUIV_THREADS) --findings $$work/given/ref.findings -o $$work/given/ref.v $(EQUIV_FINAL_SOURCES) \
	    > $$work/ref.log 2>&1 || { tail -20 $$work/ref.log; exit 1; }; \
	cp $$work/given/ref.v.boxes $$work/in/ref.v.boxes; \
	unexpected=$$(grep -E '^($(EQUIV_X_KINDS)) ' $$work/given/ref.findings | grep -v -x -E '$(EQUIV_X_ALLOWED)' || true); \
	if [ -n "$$unexpected" ]; then echo "equivalence-final: the reference has new x or undriven logic:"; echo "$$unexpected"; exit 1; fi; \
	sed -e '1,/);/{/^ *scan_out,$$/d;}' -e 's/^ output \[15:0\] scan_out;$$/ wire [15:0] scan_out;/' \
	    $(EQUIV_FINAL_NETLIST) > $$work/given/netlist.v; \
	if sed -n '1,/);/p' $$work/given/netlist.v | grep -q scan_out || ! grep -q '^ wire \[15:0\] scan_out;$$' $$work/given/netlist.v; then \
	    echo "equivalence-final: the scan outputs could not be taken off $(EQUIV_FINAL_NETLIST)"; exit 1; fi; \
	python3 $(TOOLS_DIR)/observe_registers.py $$work/given/ref.v $$work/given/netlist.v \
	    $$work/in/ref.v $$work/in/netlist.v $(foreach word,$(FINAL_OBSERVED),'$(word)') \
	    > $$work/observed.txt || { cat $$work/observed.txt; exit 1; }; \
	cat $$work/observed.txt; \
	cp -r $(EQUIV_FINAL_HINTS) $$work/in/hints; \
	sed -e "s|@TOP@|$(TOP)|g" -e "s|@LIBERTY@|$(EQUIV_LIBERTY_LIST)|" \
	    -e "s|@THREADS@|$(FINAL_EQUIV_THREADS)|" -e "s|@BUDGET@|$(FINAL_EQUIV_BUDGET_S)|" $(EQUIV_JOB) > $$work/job.yaml; \
	status=0; (cd $$work && $(EQUIV_EXE) --config job.yaml) > $$work/run.log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -h -e 'Verdict:' -e 'Found difference for' $$work/run.log | sed 's/^.*\[eqcheck\] //' | tee $$work/verdict.txt; \
	echo "equivalence-final: exit $$status in $$seconds s, $(EQUIV_FINAL_NETLIST)" | tee -a $$work/verdict.txt; \
	[ $$status -eq 0 ]
