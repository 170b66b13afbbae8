# MUTANT PROOFS (gatesyn, eqcheck)
# Each mutant of the list is applied to a copy of its release's sources. For the whole design and for each
# unit that the list names, the copy is synthesized with the release's script and settings, and eqcheck
# proves that netlist against the unmutated RTL from the reset. Only exit 0 with EQUIVALENT passes.
MUTANT_LIST ?= tests/mutants.yaml
MUTANT_DIR ?= build/mutants
MUTANT_THREADS ?= 3
MUTANT_BUDGET_S ?= 1200
MUTANT_NAMES ?= $(shell python3 tools/mutant_proofs.py names --list $(MUTANT_LIST))
# The derivative's copy, as make 1ch-src writes it. The Makefile sets ONE_BUILD after this file is read.
MUTANT_ONE_DESIGN ?= $(or $(ONE_BUILD),build/$(DESIGN)_1ch)/src/design.json
MUTANT_TOOL = python3 tools/mutant_proofs.py --list $(MUTANT_LIST) --release 1.0=design.json --release 1.1=$(ECO_DESIGN) \
    --release 1.4=$(MUTANT_ONE_DESIGN)
# MUTANT_TOPS limits a run to some of the tops (the whole design, units and wrapped units); empty runs all.
MUTANT_TOPS ?=

.PHONY: mutant-proofs mutant-proof-%

mutant-proofs: $(ECO_DESIGN) $(MUTANT_ONE_DESIGN)
	@mkdir -p $(MUTANT_DIR) && rm -f $(MUTANT_DIR)/summary.txt
	@test -n "$(strip $(MUTANT_NAMES))" || { echo "FAIL no mutants in $(MUTANT_LIST)"; exit 1; }
	@failed=0; for name in $(MUTANT_NAMES); do \
	    $(MAKE) --no-print-directory mutant-proof-$$name || failed=1; \
	done; \
	echo "mutant proofs, $(MUTANT_LIST):"; cat $(MUTANT_DIR)/summary.txt; exit $$failed

# One mutant: make mutant-proof-NAME. Its folder holds the copy (src/) and, for each top, the synthesis and
# the proof (TOP/synth/, TOP/proof/).
mutant-proof-%: $(ECO_DESIGN) $(MUTANT_ONE_DESIGN)
	@mkdir -p $(MUTANT_DIR)/$*
	@out=$$($(MUTANT_TOOL) apply --name $* --out $(MUTANT_DIR)/$*); rc=$$?; echo "$$out"; \
	    if [ $$rc -ne 0 ]; then echo "$$out" | grep '^FAIL' >> $(MUTANT_DIR)/summary.txt; exit 1; fi
	@tops=$$($(MUTANT_TOOL) tops --name $*) || { echo "FAIL $*: no proofs" >> $(MUTANT_DIR)/summary.txt; exit 1; }; \
	if [ -n "$(MUTANT_TOPS)" ]; then tops=$$(for top in $$tops; do case " $(MUTANT_TOPS) " in *" $$top "*) echo $$top;; esac; done); fi; \
	test -n "$$tops" || { echo "FAIL $*: none of $(MUTANT_TOPS) is a top of its proofs" | tee -a $(MUTANT_DIR)/summary.txt; exit 1; }; \
	failed=0; for top in $$tops; do \
	    $(MAKE) --no-print-directory MUTANT_NAME=$* MUTANT_TOP=$$top mutant-proof-one || failed=1; \
	done; exit $$failed

# One proof of one mutant, on the top MUTANT_TOP. eqcheck refuses a path through a link and inputs in its
# working folder, so it runs in the real folder with the inputs in in/. A wrapped unit adds its wrapper to both
# file lists.
MUTANT_TOP_DIR = $(MUTANT_DIR)/$(MUTANT_NAME)/$(MUTANT_TOP)
MUTANT_FILES = $$($(MUTANT_TOOL) files --name $(MUTANT_NAME) --top $(MUTANT_TOP) --out $(MUTANT_DIR)/$(MUTANT_NAME) --side $(1))
MUTANT_PROOF_DIR = $(MUTANT_TOP_DIR)/proof
MUTANT_FAIL = { echo "FAIL $(MUTANT_NAME) $(MUTANT_TOP): $(1)" | tee -a $(MUTANT_DIR)/summary.txt; exit 1; }

.PHONY: mutant-proof-one
mutant-proof-one:
	@echo "mutant $(MUTANT_NAME), top $(MUTANT_TOP): synthesis"
	@$(MAKE) --no-print-directory BUILD=$(MUTANT_TOP_DIR) DESIGN=$(MUTANT_TOP) THREADS=$(MUTANT_THREADS) \
	    RTL="$(call MUTANT_FILES,mutant)" synth > $(MUTANT_TOP_DIR).synth.log 2>&1 \
	    || { tail -20 $(MUTANT_TOP_DIR).synth.log; $(call MUTANT_FAIL,synthesis); }
	@rm -rf $(MUTANT_PROOF_DIR) && mkdir -p $(MUTANT_PROOF_DIR)/in
	@gatesyn ref --top $(MUTANT_TOP) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) --findings $(MUTANT_PROOF_DIR)/in/ref.findings \
	    -o $(MUTANT_PROOF_DIR)/in/ref.v $(call MUTANT_FILES,golden) > $(MUTANT_PROOF_DIR)/ref.log 2>&1 \
	    || { tail -20 $(MUTANT_PROOF_DIR)/ref.log; $(call MUTANT_FAIL,reference); }
	@cp $(MUTANT_TOP_DIR)/synth/$(MUTANT_TOP).v $(MUTANT_PROOF_DIR)/in/net.v
	@$(MUTANT_TOOL) job --name $(MUTANT_NAME) --top $(MUTANT_TOP) --template tools/mutant_proofs.yaml \
	    --liberty $(SYNTH_LIBS) --hints $(MUTANT_TOP_DIR)/synth/stages --threads $(MUTANT_THREADS) \
	    --budget $(MUTANT_BUDGET_S) --out $(MUTANT_PROOF_DIR) || $(call MUTANT_FAIL,job)
	@echo "mutant $(MUTANT_NAME), top $(MUTANT_TOP): eqcheck in $(MUTANT_PROOF_DIR)"
	@cd "$$(realpath $(MUTANT_PROOF_DIR))" && { eqcheck --config job.yaml > run.log 2>&1; echo $$? > status; }
	@$(MUTANT_TOOL) verdict --name $(MUTANT_NAME) --top $(MUTANT_TOP) --status "$$(cat $(MUTANT_PROOF_DIR)/status)" \
	    --out $(MUTANT_PROOF_DIR) > $(MUTANT_PROOF_DIR)/verdict.txt; rc=$$?; \
	    cat $(MUTANT_PROOF_DIR)/verdict.txt | tee -a $(MUTANT_DIR)/summary.txt; exit $$rc

# UNIT CHECKS (Verilator)
# A wrapped unit's proof holds for the whole design only where its environment does. The bench's runs check each
# environment with tb/chest_unit_checks.svh compiled in (CHEST_UNIT_CHECKS, and CHEST_KEEP_ALL from release 1.1
# on), on RTL alone, since the checks reach inside the design. A run passes with BENCH PASS, no error and the
# count lines of the checks. The counts are printed at the end, after BENCH PASS, so make sim would not pass these
# runs.
UNIT_CHECK_DIR ?= build/unit_checks
UNIT_CHECK_DEFINES ?= CHEST_UNIT_CHECKS
# Release 1.0 has no KEEP_ALL, so only the whole file may not be left out; later releases forbid any check left out.
UNIT_CHECK_FORBID ?= UNIT CHECK all: not compiled
UNIT_CHECK_BIN = $(UNIT_CHECK_DIR)/obj/Vchest_tb

unit_check_verdict = if [ $$rc -eq 0 ] && grep -qx 'BENCH PASS' $(1) && grep -q '^UNIT CHECK' $(1) && \
	! grep -q 'BENCH FAIL\|%Error\|Assertion failed\|error:\|ERROR:\|FATAL\|never evaluated\|$(UNIT_CHECK_FORBID)' $(1); then \
	echo "PASS $(2): $$(grep -h '^UNIT CHECK' $(1) | cut -c12- | tr '\n' ' ')" | tee -a $(3); \
	else echo "FAIL $(2) (exit $$rc): $$(grep -m1 'unit check\|BENCH ERROR\|BENCH FAIL\|%Error\|error:' $(1) | cut -c1-240)" | tee -a $(3); fi

.PHONY: unit-checks
unit-checks:
	@$(MAKE) --no-print-directory sim-build SIM_DIR=$(UNIT_CHECK_DIR) \
	    SIM_VERILATOR_FLAGS="$(SIM_VERILATOR_FLAGS) $(addprefix -D,$(UNIT_CHECK_DEFINES))"
	@rm -f $(UNIT_CHECK_DIR)/results.txt
	@$(foreach run,$(SIM_RUNS),$(UNIT_CHECK_BIN) $(call sim_plusargs,$(run)) > $(UNIT_CHECK_DIR)/$(run).log 2>&1; rc=$$?; \
		$(call unit_check_verdict,$(UNIT_CHECK_DIR)/$(run).log,$(run),$(UNIT_CHECK_DIR)/results.txt);)
	@$(UNIT_CHECK_BIN) $(call sim_plusargs,reset_min) $(SIM_RANDOM_ARGS_VERILATOR) > $(UNIT_CHECK_DIR)/reset_min_random.log 2>&1; \
		rc=$$?; $(call unit_check_verdict,$(UNIT_CHECK_DIR)/reset_min_random.log,reset_min_random,$(UNIT_CHECK_DIR)/results.txt)
	@$(call sim_summary,$(UNIT_CHECK_DIR)/results.txt)
