# ----------------------------------------------------------------------------
# sim.mk: testbench command lines for Poppy and Verilator
# ----------------------------------------------------------------------------

# The model's make include reads this file too, so it is read once
ifndef SIM_MK_READ
SIM_MK_READ  := 1

SIM_THREADS  ?= 8
SIM_SEED     ?= 1
SIM_PERIOD   ?= 9.26
TB_TOP       := roir_tb
TB_BUILD     := build/tb
TB_RTL        = $(shell sed -e 's/[#].*//' rtl/files.f)
TB_MODELS    := $(wildcard tb/models/*.v)
TB_FILES     := tb/roir_tb_pkg.sv tb/roir_ingest_source.sv tb/roir_reg_master.sv \
                tb/roir_scoreboard.sv tb/roir_tb.sv
TB_SOURCES    = $(TB_RTL) $(TB_MODELS) $(TB_FILES)

# The runs of the bench, as design.json lists them
TB_RUNS      := test=latency test=workload test=late_fragment test=moving_region \
                test=match test=flow test=enable test=storage test=registers test=resets \
                test=random,seed=1 test=random,seed=2

# ----------------------------------------------------------------------------
# Poppy
# ----------------------------------------------------------------------------
POPPY_SIM     = poppy sim --timescale 1ns/1ps --threads $(SIM_THREADS) --seed $(SIM_SEED) \
                --top $(TB_TOP) $(TB_SOURCES)

# Stimulus-file mode, which the model's make include runs with +stim=FILE appended
SIM_STIM      = $(POPPY_SIM) +period_ns=$(SIM_PERIOD)

# ----------------------------------------------------------------------------
# Verilator, as the bench check builds it
# ----------------------------------------------------------------------------
TB_VERILATOR := $(TB_BUILD)/verilator/$(TB_TOP)

$(TB_VERILATOR): $(TB_SOURCES)
	@mkdir -p $(TB_BUILD)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(SIM_THREADS) \
	    --top-module $(TB_TOP) -Mdir $(TB_BUILD)/verilator -o $(TB_TOP) $(TB_SOURCES) \
	    > $(TB_BUILD)/verilator.log 2>&1 || { tail -20 $(TB_BUILD)/verilator.log; exit 1; }

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: sim sim-verilator sim-poppy

# Every run in Verilator, each with its log and time, then the total that the bench check
# holds to 40 s; RUNS selects some
RUNS ?= $(TB_RUNS)
sim-verilator: $(TB_VERILATOR)
	@failed=0; total=0; for run in $(RUNS); do \
	    log=$(TB_BUILD)/$$(echo $$run | tr ',=' '__').log; \
	    start=$$(date +%s.%N); \
	    $(TB_VERILATOR) $$(echo +$$run | sed 's/,/ +/g') +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    total=$$(echo "$$total + $$seconds" | bc); \
	    if grep -v '^- ' $$log | grep -v '^ *$$' | tail -1 | grep -qx 'BENCH PASS'; then verdict=pass; \
	    else verdict=FAIL; failed=1; fi; \
	    printf '%-22s %-5s %6.2f s  %s\n' "$$run" $$verdict $$seconds "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	done; printf '%-22s %-5s %6.2f s\n' total "" $$total; exit $$failed

# One run in Poppy: make sim-poppy RUN=test=match
RUN ?= test=latency
sim-poppy:
	@mkdir -p $(TB_BUILD)
	$(POPPY_SIM) $$(echo +$(RUN) | sed 's/,/ +/g') +period_ns=$(SIM_PERIOD) \
	    > $(TB_BUILD)/poppy_$$(echo $(RUN) | tr ',=' '__').log 2>&1; \
	    status=$$?; tail -3 $(TB_BUILD)/poppy_$$(echo $(RUN) | tr ',=' '__').log; exit $$status

sim: sim-verilator

endif
