# EQUIVALENCE (eqcheck)
EQ_DIR ?= $(BUILD)/equiv
EQ_THREADS ?= 4
EQ_BUDGET_S ?= 1800
EQ_STAGE ?= $(FINAL)
EQ_HINTS ?= $(BUILD)/synth/stages
EQ_ROUTE_NETLIST ?= $(EQ_DIR)/$(EQ_STAGE).v
EQ_SCAN_OUT ?= scan_out
EQ_RTL = $(abspath $(RTL))
comma := ,
EQ_LIBERTY = $(subst ' ','$(comma) ',$(foreach lib,$(SYNTH_LIBS),'$(lib)'))
EQ_CLOCKS = $(shell python3 -c 'import json; print(", ".join(repr(c["port"]) for c in json.load(open("design.json"))["clocks"]))')

.PHONY: equiv equiv-synth equiv-route

equiv: equiv-synth equiv-route

# The reference is the RTL in word-level cells, the kit cells that the RTL instantiates taken from Liberty and the
# SRAMs as boxes. $(1) is the folder, $(2) more options of the reference.
define eq_reference
	@rm -rf $(1) && mkdir -p $(1)/in
	@echo "reference: $(1)/in/ref.v"
	@gatesyn ref --top $(DESIGN) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) $(2) \
	    --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(EQ_RTL) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
	@grep -E '^(x|z|undriven|full_case|parallel_case) ' $(1)/in/ref.findings | sed 's/^/reference finding: /' || true
endef

# eqcheck refuses a path through a link and inputs in its working folder, so it runs in the real folder with the
# inputs in in/. Only exit 0 passes. $(1) is the folder, $(2) more lines of the job.
define eq_run
	@test -d "$(EQ_HINTS)" || { echo "no synthesis stages in $(EQ_HINTS)"; exit 1; }
	@sed -e "s|@TOP@|$(DESIGN)|" -e "s|@LIBERTY@|$(EQ_LIBERTY)|" \
	    -e "s|@CLOCKS@|$(EQ_CLOCKS)|" -e "s|@HINTS@|$(realpath $(EQ_HINTS))|" \
	    -e "s|@THREADS@|$(EQ_THREADS)|" -e "s|@BUDGET@|$(EQ_BUDGET_S)|" tools/eqcheck.yaml > $(1)/job.yaml
	$(if $(2),@printf '%s\n' $(2) >> $(1)/job.yaml)
	@cd "$$(realpath $(1))" && { eqcheck --config job.yaml > run.log 2>&1; rc=$$?; \
	    grep -h 'Verdict' run.log | sed 's/.*Verdict/Verdict/' | cut -c1-400; \
	    echo "eqcheck $(1): exit $$rc, $$(python3 -c 'import json; r = json.load(open("report.json")); print("%.0f s" % r["resources"]["wall_s"])' 2>/dev/null)"; \
	    exit $$rc; }
endef

# SYNTHESIZED NETLIST
equiv-synth: $(NETLIST)
	$(call eq_reference,$(EQ_DIR)/synth,)
	@cp $(NETLIST) $(EQ_DIR)/synth/in/net.v
	$(call eq_run,$(EQ_DIR)/synth,)

# ROUTED NETLIST
# Scan is stitched in the layout: scan_en is held at 0, and the chain outputs, which the RTL ties low, are taken off
# the reference and made a plain wire in a copy of the netlist.
$(EQ_DIR)/$(EQ_STAGE).v: $(BUILD)/$(EQ_STAGE).odb
	@mkdir -p $(EQ_DIR)
	@printf '%s\n' 'source flow/settings.tcl' 'read_db $(BUILD)/$(EQ_STAGE).odb' \
	    'write_verilog -remove_cells [concat $$fill_cells $$tap_master] $@.tmp' > $(EQ_DIR)/write_netlist.tcl
	@echo "netlist: $@"
	@laypnr -exit -no_splash -threads $(EQ_THREADS) -log $(EQ_DIR)/write_netlist.log $(EQ_DIR)/write_netlist.tcl > /dev/null \
	    || { tail -20 $(EQ_DIR)/write_netlist.log; exit 1; }
	@mv $@.tmp $@

equiv-route: $(EQ_ROUTE_NETLIST)
	$(call eq_reference,$(EQ_DIR)/route,--remove-port $(EQ_SCAN_OUT))
	@perl -0pe 's/,\s*$(EQ_SCAN_OUT)\b(?=\s*[,)])//; s/\(\s*$(EQ_SCAN_OUT)\s*,\s*/(/; \
	    s/^(\s*)output(\s+\[\d+:\d+\])?\s+$(EQ_SCAN_OUT);/$$1wire$$2 $(EQ_SCAN_OUT);/m' $(EQ_ROUTE_NETLIST) > $(EQ_DIR)/route/in/net.v
	@grep -q '^\s*wire\b.*\b$(EQ_SCAN_OUT);' $(EQ_DIR)/route/in/net.v || { echo "no $(EQ_SCAN_OUT) output in $(EQ_ROUTE_NETLIST)"; exit 1; }
	$(call eq_run,$(EQ_DIR)/route,'constants: {scan_en: 0}')
