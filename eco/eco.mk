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
