# MUTANT PROOFS (gatesyn, eqcheck)
# Each mutant of the list is applied to a copy of its release's sources. For the whole design and for each
# unit that the list names, the copy is synthesized with the release's script and settings, and eqcheck
# proves that netlist against the unmutated RTL from the reset. Only exit 0 with EQUIVALENT passes.
MUTANT_LIST ?= tests/mutants.yaml
MUTANT_DIR ?= build/mutants
MUTANT_THREADS ?= 3
MUTANT_BUDGET_S ?= 1200
MUTANT_NAMES ?= $(shell python3 tools/mutant_proofs.py names --list $(MUTANT_LIST))
MUTANT_TOOL = python3 tools/mutant_proofs.py --list $(MUTANT_LIST) --release 1.0=design.json --release 1.1=$(ECO_DESIGN)

.PHONY: mutant-proofs mutant-proof-%

mutant-proofs: $(ECO_DESIGN)
	@mkdir -p $(MUTANT_DIR) && rm -f $(MUTANT_DIR)/summary.txt
	@test -n "$(strip $(MUTANT_NAMES))" || { echo "FAIL no mutants in $(MUTANT_LIST)"; exit 1; }
	@failed=0; for name in $(MUTANT_NAMES); do \
	    $(MAKE) --no-print-directory mutant-proof-$$name || failed=1; \
	done; \
	echo "mutant proofs, $(MUTANT_LIST):"; cat $(MUTANT_DIR)/summary.txt; exit $$failed

# One mutant: make mutant-proof-NAME. Its folder holds the copy (src/) and, for each top, the synthesis and
# the proof (TOP/synth/, TOP/proof/).
mutant-proof-%: $(ECO_DESIGN)
	@mkdir -p $(MUTANT_DIR)/$*
	@out=$$($(MUTANT_TOOL) apply --name $* --out $(MUTANT_DIR)/$*); rc=$$?; echo "$$out"; \
	    if [ $$rc -ne 0 ]; then echo "$$out" | grep '^FAIL' >> $(MUTANT_DIR)/summary.txt; exit 1; fi
	@tops=$$($(MUTANT_TOOL) tops --name $*) || { echo "FAIL $*: no proofs" >> $(MUTANT_DIR)/summary.txt; exit 1; }; \
	failed=0; for top in $$tops; do \
	    $(MAKE) --no-print-directory MUTANT_NAME=$* MUTANT_TOP=$$top mutant-proof-one || failed=1; \
	done; exit $$failed

# One proof of one mutant, on the top MUTANT_TOP. eqcheck refuses a path through a link and inputs in its
# working folder, so it runs in the real folder with the inputs in in/.
MUTANT_TOP_DIR = $(MUTANT_DIR)/$(MUTANT_NAME)/$(MUTANT_TOP)
MUTANT_PROOF_DIR = $(MUTANT_TOP_DIR)/proof
MUTANT_FAIL = { echo "FAIL $(MUTANT_NAME) $(MUTANT_TOP): $(1)" | tee -a $(MUTANT_DIR)/summary.txt; exit 1; }

.PHONY: mutant-proof-one
mutant-proof-one:
	@echo "mutant $(MUTANT_NAME), top $(MUTANT_TOP): synthesis"
	@$(MAKE) --no-print-directory BUILD=$(MUTANT_TOP_DIR) DESIGN=$(MUTANT_TOP) THREADS=$(MUTANT_THREADS) \
	    RTL="$$(cat $(MUTANT_DIR)/$(MUTANT_NAME)/mutant.txt)" synth > $(MUTANT_TOP_DIR).synth.log 2>&1 \
	    || { tail -20 $(MUTANT_TOP_DIR).synth.log; $(call MUTANT_FAIL,synthesis); }
	@rm -rf $(MUTANT_PROOF_DIR) && mkdir -p $(MUTANT_PROOF_DIR)/in
	@gatesyn ref --top $(MUTANT_TOP) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) --findings $(MUTANT_PROOF_DIR)/in/ref.findings \
	    -o $(MUTANT_PROOF_DIR)/in/ref.v $$(cat $(MUTANT_DIR)/$(MUTANT_NAME)/golden.txt) > $(MUTANT_PROOF_DIR)/ref.log 2>&1 \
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
