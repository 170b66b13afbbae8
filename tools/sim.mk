# SIMULATION
SIM_DIR ?= build/sim
SIM_PERIOD_NS ?= 0.709
SIM_THREADS ?= 4

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := $(filter %_pkg.sv,$(wildcard rtl/*.sv)) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
endif
SIM_MODELS ?= $(wildcard tb/models/*.v)
BENCH_FILES ?= $(filter-out tb/chest_tb.sv,$(wildcard tb/chest_tb*.sv)) tb/chest_tb.sv
SIM_SOURCES = $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES)

SIM_RUNS ?= workload stall tags restart regs doppler extreme core_reset cfg_reset reset_min reset_xfer
SIM_ARGS_stall ?= +seed=1
# SIM_CASES points the bench at another case folder (the ECO's patched copy).
SIM_CASES ?=
sim_plusargs = +test=$(1) $(SIM_ARGS_$(1)) $(if $(SIM_CASES),+cases=$(SIM_CASES)) +period_ns=$(SIM_PERIOD_NS)

# Random start state: reset_min once more from random register and memory contents.
SIM_RANDOM_SEED ?= 7
SIM_RANDOM_ARGS_VERILATOR = +verilator+rand+reset+2 +verilator+seed+$(SIM_RANDOM_SEED)
SIM_RANDOM_ARGS_POPPY = --two-state=random:$(SIM_RANDOM_SEED) --two-state-module chest

# A run passes when it exits with 0, its last line before the simulator's own closing lines is
# BENCH PASS, and nothing failed on the way. The shell variable rc holds the exit status.
sim_verdict = if [ $$rc -eq 0 ] && grep -v '^- ' $(1) | tail -n 1 | grep -qx 'BENCH PASS' && \
	! grep -q 'BENCH FAIL\|%Error\|%Fatal\|Assertion failed\|error:\|ERROR:\|FATAL' $(1); then \
	echo "PASS $(2) $$(grep -h '^FIGURE' $(1) | tr '\n' ' ')" | tee -a $(3); \
	else echo "FAIL $(2) (exit $$rc): $$(grep -m1 'BENCH ERROR\|BENCH FAIL\|%Error\|error:\|ERROR:\|FATAL' $(1) | cut -c1-240)" | tee -a $(3); fi

sim_summary = echo "$$(grep -c '^PASS' $(1)) passed, $$(grep -c '^FAIL' $(1)) failed"; ! grep -q '^FAIL' $(1)

# VERILATOR
VERILATOR ?= verilator
SIM_VERILATOR_FLAGS ?= --binary --timing -j $(SIM_THREADS) --timescale 1ns/1ps -Wno-fatal \
	--top-module chest_tb
SIM_BIN = $(SIM_DIR)/obj/Vchest_tb

$(SIM_BIN): $(SIM_SOURCES)
	@mkdir -p $(SIM_DIR)
	$(VERILATOR) $(SIM_VERILATOR_FLAGS) -Mdir $(SIM_DIR)/obj $(SIM_SOURCES) > $(SIM_DIR)/build.log 2>&1 \
		|| (tail -n 40 $(SIM_DIR)/build.log; false)

.PHONY: sim sim-one sim-4state sim-build

sim-build: $(SIM_BIN)

sim: $(SIM_BIN)
	@rm -f $(SIM_DIR)/results.txt
	@$(foreach run,$(SIM_RUNS),$(SIM_BIN) $(call sim_plusargs,$(run)) > $(SIM_DIR)/$(run).log 2>&1; rc=$$?; \
		$(call sim_verdict,$(SIM_DIR)/$(run).log,$(run),$(SIM_DIR)/results.txt);)
	@$(SIM_BIN) $(call sim_plusargs,reset_min) $(SIM_RANDOM_ARGS_VERILATOR) > $(SIM_DIR)/reset_min_random.log 2>&1; rc=$$?; \
		$(call sim_verdict,$(SIM_DIR)/reset_min_random.log,reset_min_random,$(SIM_DIR)/results.txt)
	@$(call sim_summary,$(SIM_DIR)/results.txt)

TEST ?= workload
sim-one: $(SIM_BIN)
	@$(SIM_BIN) $(call sim_plusargs,$(TEST)) $(SIM_EXTRA) > $(SIM_DIR)/$(TEST).log 2>&1; rc=$$?; \
		$(call sim_verdict,$(SIM_DIR)/$(TEST).log,$(TEST),/dev/null)

# FOUR-STATE
POPPY ?= poppy
SIM_POPPY_DIR = $(SIM_DIR)/poppy
SIM_POPPY_FLAGS ?= --top chest_tb --timescale 1ns/1ps --build-threads $(SIM_THREADS) --cache $(SIM_POPPY_DIR)/cache
SIM_POPPY_SEED ?= 1

$(SIM_POPPY_DIR)/files.f: $(SIM_SOURCES)
	@mkdir -p $(SIM_POPPY_DIR)
	@printf '%s\n' $(SIM_SOURCES) > $@

sim-4state: $(SIM_POPPY_DIR)/files.f
	@rm -f $(SIM_POPPY_DIR)/results.txt
	@$(foreach run,$(SIM_RUNS),$(POPPY) sim -f $(SIM_POPPY_DIR)/files.f $(SIM_POPPY_FLAGS) --seed $(SIM_POPPY_SEED) \
		$(call sim_plusargs,$(run)) > $(SIM_POPPY_DIR)/$(run).log 2>&1; rc=$$?; \
		$(call sim_verdict,$(SIM_POPPY_DIR)/$(run).log,$(run),$(SIM_POPPY_DIR)/results.txt);)
	@$(POPPY) sim -f $(SIM_POPPY_DIR)/files.f $(SIM_POPPY_FLAGS) --seed $(SIM_POPPY_SEED) $(SIM_RANDOM_ARGS_POPPY) \
		$(call sim_plusargs,reset_min) > $(SIM_POPPY_DIR)/reset_min_random.log 2>&1; rc=$$?; \
		$(call sim_verdict,$(SIM_POPPY_DIR)/reset_min_random.log,reset_min_random,$(SIM_POPPY_DIR)/results.txt)
	@$(call sim_summary,$(SIM_POPPY_DIR)/results.txt)

# REGISTER BRIDGE WITH A SPLIT SAMPLE
# The bridge alone, with the fall of the core-up flag taken differently by its registers at one edge. It runs on a
# mended bridge only (BRIDGE_RTL): release 1.0's bridge fails it by design. Poppy warns on the bench's own writes
# into the bridge's registers ("second writer"), so its other messages go to a file of their own, and any line
# there that is not a warning fails the run.
BRIDGE_RTL ?= $(ECO_SRC)/rtl
BRIDGE_DIR ?= build/bridge
BRIDGE_SOURCES = tb/models/AO22x1_ASAP7_75t_L.v tb/models/INVx1_ASAP7_75t_L.v $(BRIDGE_RTL)/chest_sync.sv \
	$(BRIDGE_RTL)/chest_reset_sync.sv $(BRIDGE_RTL)/chest_cfg_bridge.sv tb/chest_bridge_tb.sv
BRIDGE_BIN = $(BRIDGE_DIR)/obj/Vchest_bridge_tb

$(BRIDGE_BIN): $(BRIDGE_SOURCES)
	@mkdir -p $(BRIDGE_DIR)
	$(VERILATOR) --binary --timing -j $(SIM_THREADS) --timescale 1ns/1ps -Wno-fatal --top-module chest_bridge_tb \
		-Mdir $(BRIDGE_DIR)/obj $(BRIDGE_SOURCES) > $(BRIDGE_DIR)/build.log 2>&1 || (tail -n 40 $(BRIDGE_DIR)/build.log; false)

.PHONY: bridge-test bridge-test-4state
bridge-test: $(BRIDGE_BIN)
	@rm -f $(BRIDGE_DIR)/results.txt
	@$(BRIDGE_BIN) > $(BRIDGE_DIR)/split.log 2>&1; rc=$$?; \
		$(call sim_verdict,$(BRIDGE_DIR)/split.log,bridge_split,$(BRIDGE_DIR)/results.txt)
	@$(call sim_summary,$(BRIDGE_DIR)/results.txt)

bridge-test-4state: $(BRIDGE_SOURCES)
	@mkdir -p $(BRIDGE_DIR)/poppy
	@printf '%s\n' $(BRIDGE_SOURCES) > $(BRIDGE_DIR)/poppy/files.f
	@rm -f $(BRIDGE_DIR)/poppy/results.txt
	@$(POPPY) sim -f $(BRIDGE_DIR)/poppy/files.f --top chest_bridge_tb --timescale 1ns/1ps --seed $(SIM_POPPY_SEED) \
		--build-threads $(SIM_THREADS) --cache $(BRIDGE_DIR)/poppy/cache > $(BRIDGE_DIR)/poppy/split.log \
		2> $(BRIDGE_DIR)/poppy/split.err; rc=$$?; \
		if grep -v ': warning: ' $(BRIDGE_DIR)/poppy/split.err | grep -q .; then rc=1; fi; \
		$(call sim_verdict,$(BRIDGE_DIR)/poppy/split.log,bridge_split,$(BRIDGE_DIR)/poppy/results.txt)
	@$(call sim_summary,$(BRIDGE_DIR)/poppy/results.txt)
