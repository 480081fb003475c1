# ----------------------------------------------------------------------------
# metal_source.mk: patched sources of the metal revision
# ----------------------------------------------------------------------------

.PHONY: metal-source metal-model metal-bench-negative

METAL_DIR          := build/metal
METAL_SOURCE_DIR   := $(METAL_DIR)/src
METAL_NEGATIVE     := $(METAL_DIR)/neg
METAL_NEGATIVE_OUT := build/signoff/metal-negative
METAL_PATCH        := eco/trailer_id.patch
METAL_CORES        ?= 4

# Released files that the copy takes, and the copy's RTL in synthesis order
METAL_INPUTS  := $(shell find rtl tb model tests/cases -type f -not -name '*.pyc' | sort)
METAL_SOURCES := $(addprefix $(METAL_SOURCE_DIR)/,$(shell sed -e 's/[#].*//' rtl/files.f))

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
# The released RTL, model, testbench and cases are copied and the patch is applied to the copy.
# The design description names the copy's files from the project's root, as the sign-off reads
# every path in it.
metal-source: $(METAL_SOURCE_DIR)/design.json

$(METAL_DIR)/src.sum: $(METAL_PATCH) $(METAL_INPUTS) design.json eco/metal_source.mk FORCE
	$(call stamp,)

$(METAL_SOURCE_DIR)/design.json $(METAL_SOURCES) &: $(METAL_DIR)/src.sum
	rm -rf $(METAL_SOURCE_DIR)
	mkdir -p $(METAL_SOURCE_DIR)/tests
	cp -r rtl tb model $(METAL_SOURCE_DIR)/
	cp -r tests/cases $(METAL_SOURCE_DIR)/tests/
	patch -p1 -s -d $(METAL_SOURCE_DIR) < $(METAL_PATCH)
	sed -E 's#"(rtl|tb|model|tests)/#"$(METAL_SOURCE_DIR)/\1/#' design.json > $(METAL_SOURCE_DIR)/design.json.new
	python3 -m json.tool $(METAL_SOURCE_DIR)/design.json.new > /dev/null
	mv $(METAL_SOURCE_DIR)/design.json.new $(METAL_SOURCE_DIR)/design.json

# ----------------------------------------------------------------------------
# Reference model of the copy
# ----------------------------------------------------------------------------
# The model's own make include runs in the copy, on its hand listings and illegal inputs and then
# against the patched testbench and RTL. The simulator command comes from the project's include.
# Each simulation takes one thread, so that make's -j bounds the cores.
metal-model: $(METAL_SOURCE_DIR)/design.json
	$(MAKE) --no-print-directory -C $(METAL_SOURCE_DIR) -I $(CURDIR) -f model/model.mk model \
	    MODEL_BUILD=$(CURDIR)/$(METAL_DIR)/model SIM_THREADS=1

# ----------------------------------------------------------------------------
# Patched testbench on the released RTL
# ----------------------------------------------------------------------------
# The copy with the released event builder put back, and a configuration that reads it
$(METAL_NEGATIVE)/design.json: $(METAL_SOURCE_DIR)/design.json
	rm -rf $(METAL_NEGATIVE)
	mkdir -p $(METAL_NEGATIVE)
	cp -r $(METAL_SOURCE_DIR)/rtl $(METAL_SOURCE_DIR)/tb $(METAL_SOURCE_DIR)/model $(METAL_SOURCE_DIR)/tests $(METAL_NEGATIVE)/
	cp rtl/gather_engine.sv $(METAL_NEGATIVE)/rtl/
	sed -e 's#"$(METAL_SOURCE_DIR)/#"$(METAL_NEGATIVE)/#' $< > $@

$(METAL_NEGATIVE)/roir_eco_metal_negative.toml: signoff/roir_eco_metal.toml $(METAL_NEGATIVE)/design.json
	sed -e 's#^design *= *"$(METAL_SOURCE_DIR)/design.json"#design  = "$(METAL_NEGATIVE)/design.json"#' $< > $@
	grep -q '^design  = "$(METAL_NEGATIVE)/design.json"' $@

# Every run of the bench must fail, and fail on trailer 1's identity alone
metal-bench-negative: $(METAL_NEGATIVE)/roir_eco_metal_negative.toml
	@if signoff run $< --only bench -j $(METAL_CORES) --out $(METAL_NEGATIVE_OUT) > $(METAL_NEGATIVE)/signoff.log 2>&1; then \
	    echo "metal-bench-negative: the patched bench passed the released RTL"; exit 1; fi
	@grep "^SIGNOFF FAIL" $(METAL_NEGATIVE)/signoff.log
	@runs=0; for log in $(METAL_NEGATIVE_OUT)/bench/run.*.log; do \
	    test -f "$$log" || break; \
	    runs=$$((runs + 1)); \
	    grep -q "^BENCH FAIL cycle .*trailer 1 identity" "$$log" \
	        || { echo "metal-bench-negative: no trailer 1 failure in $$log"; exit 1; }; \
	    if grep "^BENCH FAIL cycle" "$$log" | grep -v "trailer 1 identity"; then \
	        echo "metal-bench-negative: $$log fails for another reason"; exit 1; fi; \
	done; \
	expected=$$(python3 -c 'import json; print(len(json.load(open("design.json"))["bench"]["plusargs"]))'); \
	test $$runs -eq $$expected || { echo "metal-bench-negative: $$runs run logs, $$expected runs listed"; exit 1; }; \
	echo "metal-bench-negative: $$runs runs fail on trailer 1's identity alone"
