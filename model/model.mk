# ----------------------------------------------------------------------------
# model.mk: reference-model listings checked against the testbench
# ----------------------------------------------------------------------------

PYTHON         ?= python3
MODEL_DIR      := model
MODEL_BUILD    := build/model
MODEL_CASES    := $(wildcard tests/cases/*.stim)
MODEL_EXPECTED := $(wildcard tests/cases/*.expected)
MODEL_RUN      := $(PYTHON) $(MODEL_DIR)/roir_model.py
MODEL_COMPARE  := $(PYTHON) $(MODEL_DIR)/compare.py

# The simulator command in stimulus mode comes from the testbench's own include
ifndef SIM_STIM
-include tools/sim.mk
endif

.PHONY: model model-self model-negative model-simulator
.PRECIOUS: $(MODEL_BUILD)/%.listing $(MODEL_BUILD)/%.sim

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

model: model-self $(MODEL_CASES:tests/cases/%.stim=$(MODEL_BUILD)/%.compared)
	@echo "model: $(words $(MODEL_CASES)) stimulus files match the testbench"

model-self: model-negative \
            $(MODEL_CASES:tests/cases/%.stim=$(MODEL_BUILD)/%.listing) \
            $(MODEL_EXPECTED:tests/cases/%.expected=$(MODEL_BUILD)/%.hand)
	@echo "model: $(words $(MODEL_CASES)) stimulus files run, $(words $(MODEL_EXPECTED)) hand listings match"

$(MODEL_BUILD):
	mkdir -p $@

# ----------------------------------------------------------------------------
# Model listings and hand-computed listings
# ----------------------------------------------------------------------------

$(MODEL_BUILD)/%.listing: tests/cases/%.stim $(MODEL_DIR)/roir_model.py | $(MODEL_BUILD)
	$(MODEL_RUN) $< -o $@

$(MODEL_BUILD)/%.hand: tests/cases/%.expected $(MODEL_BUILD)/%.listing $(MODEL_DIR)/compare.py
	$(MODEL_COMPARE) $< $(MODEL_BUILD)/$*.listing
	touch $@

# Each check must be seen to reject a bad input
model-negative: | $(MODEL_BUILD)
	@if $(MODEL_COMPARE) tests/cases/model_basic.expected tests/cases/model_basic.bad \
	        > $(MODEL_BUILD)/negative_compare.log 2>&1; then \
	    echo "model: compare accepted the changed listing model_basic.bad" >&2; exit 1; fi
	@grep -q "differs first at word 8" $(MODEL_BUILD)/negative_compare.log
	@if $(MODEL_RUN) tests/cases/model_race.illegal > $(MODEL_BUILD)/negative_race.log 2>&1; then \
	    echo "model: the model accepted model_race.illegal" >&2; exit 1; fi
	@grep -q "timeout window" $(MODEL_BUILD)/negative_race.log
	@if $(MODEL_RUN) tests/cases/model_window.illegal > $(MODEL_BUILD)/negative_window.log 2>&1; then \
	    echo "model: the model accepted model_window.illegal" >&2; exit 1; fi
	@grep -q "compare window" $(MODEL_BUILD)/negative_window.log
	@echo "model: changed listing and illegal stimulus rejected as expected"

# ----------------------------------------------------------------------------
# Testbench listings
# ----------------------------------------------------------------------------

model-simulator:
	@test -n "$(SIM_STIM)" || { echo "model: SIM_STIM is not defined, tools/sim.mk must give" \
	    "the simulator command in stimulus mode" >&2; exit 1; }

# The testbench holds tready high in stimulus mode and prints one EVENT line for each event
$(MODEL_BUILD)/%.sim: tests/cases/%.stim model-simulator | $(MODEL_BUILD)
	$(SIM_STIM) +stim=$< > $@.log 2>&1
	grep '^EVENT ' $@.log > $@ || true

$(MODEL_BUILD)/%.compared: $(MODEL_BUILD)/%.listing $(MODEL_BUILD)/%.sim
	$(MODEL_COMPARE) $^
	touch $@
